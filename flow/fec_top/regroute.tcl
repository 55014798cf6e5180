# Guides for detailed routing, made again after the repair at global route
# The global route stage routes with 10% of each layer reserved, since its repair crawled with more (route.mk).
# Its repaired database is routed here once more with half of M2 and 35% of M3 reserved, so that detailed
# routing starts with room for pin access on the lower layers. In run top-r11c, detailed routing on these guides
# left 25,336 violations after pass 0 and 5,289 after pass 1, against 36,296 and 11,782 on the guides of the
# stage itself. The global wire grew from 1,493,103 to 1,630,623 um. This script's estimates use the platform
# layer RC (pre_global_route.tcl is not read here) and read setup at -53.8 ps and hold at -27.7 ps, where the
# stage's own, on the matched RC, read -21.9 and -22.4 ps. The routed ECO repairs on extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# Detoured nets
# With the larger reserve, run top-r12's guides sent 277 short deinterleave nets round the congested south band
# and up to M7 over the tile row, where the stage's own guides took them straight: for example 15 um along M2 and
# 25 um up M3 for a net whose new guides climbed to M7 and crossed the tile row. Routed so, they carried 353 slew
# misses (up to 0.81 ns at a tile pin) and the setup misses into the tiles, and the routed ECO's incremental
# global route, which meets the same congestion, sent most of them round again. So a signal net of at most four
# pins whose guides here run over twice its half perimeter plus 30 um, the rule of the ECO on routed length (eco.tcl),
# keeps the stage's own guides when those are within the rule. A guide box spans one global-route cell across
# its layer's direction, so its length along the layer is its long side less its short side.
proc guide_length { guides } {
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    set dx [$box dx]
    set dy [$box dy]
    incr length [expr { max($dx, $dy) - min($dx, $dy) }]
  }
  return $length
}
proc half_perimeter { net } {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if { [llength $xs] < 2 } {
    return -1
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys] }]
}
proc detoured { net hpwl } {
  global unit
  return [expr { [guide_length [$net getGuides]] > 2 * $hpwl + 30 * $unit }]
}

# The stage's own guides of the short nets, before they are routed again
set short_nets {}
set own_detoured 0
set no_guides 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 4 } {
    continue
  }
  set hpwl [half_perimeter $net]
  if { $hpwl <= 0 } {
    continue
  }
  set guides [$net getGuides]
  if { [llength $guides] == 0 } {
    incr no_guides
    continue
  }
  if { [detoured $net $hpwl] } {
    incr own_detoured
    continue
  }
  set kept {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  lappend short_nets [list $net $hpwl $kept]
}
utl::info FLW 782 "Regroute: [llength $short_nets] signal nets of at most four pins within the rule on the stage's\
  guides, $own_detoured over it, $no_guides without guides"

# Overflow against the reserve
# In run top-r13 the route with this reserve ended with 14 global-route cells one or two tracks over (GRT-0116),
# at the middle of the south band and over the tile row, after 60 congestion iterations, and the trials with 20%
# on M3 or 35% on M2 did not clear them either. The stage's own route, with 10% reserved, has no overflow, so the
# cells over are over only against the room that the reserve keeps for detailed routing, which may then use it
# there. So the route may end with overflow, up to a bound: more than 100 tracks over means the reserve does not
# fit the placement, and the stage fails. The router writes its congestion report only when cells overflow (the
# stage's own route, with none, wrote none); the report holds one entry for each cell over, with its overflow.
set congestion_report $::env(REPORTS_DIR)/congestion_regroute.rpt
file delete -force $congestion_report
set_global_routing_layer_adjustment M2-M7 0.10
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose -resistance_aware \
  -congestion_report_file $congestion_report
set overflow 0
set overflow_cells 0
if { [file exists $congestion_report] } {
  set report [open $congestion_report]
  foreach line [split [read $report] "\n"] {
    if { [regexp {overflow:(\d+)} $line - count] } {
      incr overflow $count
      incr overflow_cells
    } elseif { [regexp {overflow} $line] } {
      utl::error FLW 787 "Regroute: unread line in $congestion_report: $line"
    }
  }
  close $report
  if { $overflow_cells == 0 } {
    utl::error FLW 788 "Regroute: $congestion_report was written but names no overflowed cell"
  }
}
utl::info FLW 789 "Regroute: $overflow tracks over the reserve in $overflow_cells global-route cells"
if { $overflow > 100 } {
  utl::error FLW 795 "Regroute: $overflow tracks over the reserve, more than 100"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Nets that the new guides detour get the stage's own guides back. The estimates above were made before, on the
# new routes of these nets.
set restored 0
set restored_length 0
set examples 0
foreach entry $short_nets {
  lassign $entry net hpwl kept
  if { ![detoured $net $hpwl] } {
    continue
  }
  set new_length [guide_length [$net getGuides]]
  $net clearGuides
  foreach fields $kept {
    lassign $fields layer via_layer x0 y0 x1 y1 congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
  set own_length [guide_length [$net getGuides]]
  if { [llength [$net getGuides]] != [llength $kept] } {
    utl::error FLW 783 "Regroute: net [$net getName] took [llength [$net getGuides]] of its [llength $kept] guides"
  }
  incr restored
  incr restored_length [expr { $new_length - $own_length }]
  if { $examples < 5 } {
    incr examples
    utl::info FLW 784 [format "Regroute: %s, %.1f um apart, guides %.1f um here, %.1f um kept" [$net getName] \
      [expr { double($hpwl) / $unit }] [expr { double($new_length) / $unit }] [expr { double($own_length) / $unit }]]
  }
}
utl::info FLW 785 [format "Regroute: %d nets kept the stage's own guides, %.0f um of detour taken out" $restored \
  [expr { double($restored_length) / $unit }]]

# Count again, on the guides that detailed routing reads
set left 0
foreach entry $short_nets {
  lassign $entry net hpwl
  if { [detoured $net $hpwl] } {
    incr left
  }
}
if { $left > 0 } {
  utl::error FLW 786 "Regroute: $left short nets still detoured after their guides were restored"
}

# route.guide is written from the router's own routes, the detours included; detailed routing reads the guides
# of the database.
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
