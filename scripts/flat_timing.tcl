# Flat timing of fec_top and its tiles: tclsh scripts/flat_timing.tcl [-from_databases] [-corners {SS FF}]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set role [expr {[info exists ::env(FLAT_TIMING_ROLE)] ? $::env(FLAT_TIMING_ROLE) : "driver"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# The driver runs this file again as an openroad session for each database estimate and as an sta session
# for each mode and corner, and FLAT_TIMING_ROLE tells the sessions apart.

# Netlist and estimated parasitics of a database (openroad)
if {$role eq "estimate"} {
    foreach library $::env(FLAT_TIMING_LIBS) {
        read_liberty $library
    }
    read_db $::env(FLAT_TIMING_DB)
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
    source $root/flow/common/rc.tcl
    estimate_parasitics -placement -spef_file $::env(FLAT_TIMING_SPEF)
    write_verilog $::env(FLAT_TIMING_NETLIST)
    exit 0
}

# One mode at one corner (sta)
if {$role eq "time"} {
    set mode $::env(FLAT_TIMING_MODE)
    set corner $::env(FLAT_TIMING_CORNER)
    set result [open $::env(FLAT_TIMING_RESULT) w]
    set problems {}
    catch {suppress_message STA 1212}

    foreach library $::env(FLAT_TIMING_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(FLAT_TIMING_TILE_NETLIST)
    read_verilog $::env(FLAT_TIMING_TOP_NETLIST)
    if {[catch {link_design fec_top} message]} {
        puts $message
        puts $result [list $mode $corner FAIL - - - - - - - - - "fec_top does not link"]
        exit 1
    }

    # Unlinked cells: a leaf with no Liberty cell, other than the physical-only cells
    set unlinked {}
    foreach instance [sta::network_leaf_instances] {
        if {[$instance liberty_cell] eq "NULL"} {
            set cell [[$instance cell] name]
            if {![regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $cell]} {
                dict incr unlinked $cell
            }
        }
    }
    dict for {cell count} $unlinked {
        lappend problems "$count instances of $cell have no Liberty cell"
    }
    set tile_instances [get_cells -quiet $tiles]
    if {[llength $tile_instances] != [llength $tiles]} {
        lappend problems "[llength $tile_instances] of the tile instances [join $tiles {, }] found"
    }

    # Parasitics, the tile's once for each copy
    proc read_parasitics {path args} {
        set divider [lindex [exec grep -m 1 {^\*DIVIDER} $path] 1]
        sta::set_path_divider $divider
        read_spef {*}$args $path
        sta::set_path_divider /
    }
    read_parasitics $::env(FLAT_TIMING_TOP_SPEF)
    foreach tile $tiles {
        read_parasitics $::env(FLAT_TIMING_TILE_SPEF) -path $tile
    }

    # The tree builder leaves dummy loads whose outputs drive nothing, so only a driver with a load counts.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated] > $::env(FLAT_TIMING_MAX_UNANNOTATED)} {
        lappend problems "[llength $unannotated] loaded nets have no parasitics, first [lindex $unannotated 0]"
    }

    # Constraints of the mode
    set propagated $::env(FLAT_TIMING_PROPAGATED)
    if {$propagated} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FLAT_TIMING_SDC)
    if {$propagated} {
        set_propagated_clock [all_clocks]
    }

    # Slack of all paths, then of those into and out of the tiles
    proc worst {side args} {
        set slack ""
        if {[lindex $args 0] eq "-through" && [llength [lindex $args 1]] == 0} {
            return $slack
        }
        foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
            set value [get_property $end slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
        return $slack
    }
    proc format_slack {value} {
        expr {$value eq "" ? "-" : [format %.1f $value]}
    }
    set tile_inputs {}
    set tile_outputs {}
    foreach pin [get_pins -quiet [lmap tile $::tiles { string cat $tile /* }]] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [lindex [split [get_full_name $pin] /] end] ne "clk"} {
            lappend tile_inputs $pin
        } elseif {$direction eq "output"} {
            lappend tile_outputs $pin
        }
    }
    set setup_wns [worst max]
    set hold_wns [worst min]
    set setup_tns [total_negative_slack -max]
    set hold_tns [total_negative_slack -min]
    set into_setup [worst max -through $tile_inputs]
    set into_hold [worst min -through $tile_inputs]
    set out_setup [worst max -through $tile_outputs]
    set out_hold [worst min -through $tile_outputs]
    if {$setup_wns eq "" || $hold_wns eq ""} {
        lappend problems "no timed path"
    }
    foreach {name value} [list setup $setup_wns hold $hold_wns] {
        if {$value ne "" && $value < 0} {
            lappend problems "negative $name slack"
        }
    }

    # Reports for the log
    puts "\nflat_timing: $mode at $corner, clocks [expr {$propagated ? {propagated} : {ideal}}]"
    report_checks -path_delay max -fields {slew cap input_pins} -digits 1
    report_checks -path_delay min -fields {slew cap input_pins} -digits 1
    puts "\nflat_timing: worst paths into the tiles"
    report_checks -path_delay min_max -through $tile_inputs -format end -digits 1
    puts "\nflat_timing: worst paths out of the tiles"
    report_checks -path_delay min_max -through $tile_outputs -format end -digits 1
    if {[llength $unannotated]} {
        puts "\nflat_timing: loaded nets without parasitics\n  [join [lrange $unannotated 0 49] "\n  "]"
    }

    set status [expr {[llength $problems] ? "FAIL" : "PASS"}]
    puts $result [list $mode $corner $status [format_slack $setup_wns] [format_slack $setup_tns] \
        [format_slack $hold_wns] [format_slack $hold_tns] [format_slack $into_setup] [format_slack $into_hold] \
        [format_slack $out_setup] [format_slack $out_hold] [llength $unannotated] [join $problems "; "]]
    close $result
    exit 0
}

# Driver (tclsh)
array set option [list -top_netlist build/signoff/fec_top/layout/final.v \
    -tile_netlist build/signoff/fec_tile/layout/final.v \
    -top_spef build/signoff/fec_top/parasitics/%s.spef -tile_spef build/signoff/fec_tile/parasitics/%s.spef \
    -corners {SS FF} -modes {func fec_off shift} -from_databases 0 -top_db "" -tile_db "" -max_unannotated 16 \
    -work build/scan_sta/flat_timing -threads 2]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name eq "-from_databases"} {
        set option($name) 1
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
        set option($name) [lindex $argv [incr index]]
    } else {
        puts stderr "flat_timing: unknown option $name"
        exit 2
    }
}
cd $root
set work [file normalize $option(-work)]
file mkdir $work $work/lib
set failures {}

foreach tool {sta openroad timeout} {
    if {[auto_execok $tool] eq ""} {
        puts "FLAT_TIMING FAIL: $tool not found"
        exit 1
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    puts "FLAT_TIMING FAIL: FLOW_HOME is not set"
    exit 1
}

# Kit Liberty of a corner, every flavour. OpenSTA takes an ICG's unconditioned rising arc only where no
# conditioned arc's 'when' holds, so with SE tied high by scan_mode the registers behind every clock gate
# lose their clock in shift mode. The sessions read a copy of the SEQ views in the work folder without
# the ICG conditions, which leaves their delays as they are.
proc libraries {corner} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set found {}
    foreach vt {RVT LVT SLVT} {
        foreach kind [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend found $directory/asap7sc7p5t_$kind
        }
        set sequential $directory/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        set copy $::work/lib/[file tail $sequential]
        if {[file exists $sequential] && (![file exists $copy] || [file mtime $sequential] > [file mtime $copy])} {
            set input [open $sequential]
            set output [open $copy w]
            set in_clock_gate 0
            while {[gets $input line] >= 0} {
                if {[regexp {^\s*cell\s*\(\s*"?(\w+)} $line -> cell]} {
                    set in_clock_gate [string match ICG* $cell]
                }
                if {$in_clock_gate && [regexp {^\s*(when|sdf_cond)\s*:} $line]} {
                    continue
                }
                puts $output $line
            }
            close $input
            close $output
        }
        lappend found $copy
    }
    foreach path $found {
        if {![file exists $path]} {
            lappend ::failures "missing Liberty $path"
        }
    }
    return $found
}

# Inputs
set stages {6_final 5_route 4_cts 3_place}
set inputs {}
set propagated 1
if {$option(-from_databases) || $option(-top_db) ne "" || $option(-tile_db) ne ""} {
    foreach level {fec_top fec_tile} key {top tile} {
        set database $option(-${key}_db)
        if {$database ne "" && ![file exists $database]} {
            puts "FLAT_TIMING FAIL: missing $database"
            exit 1
        }
        # The newest database, since a flow that runs again rewrites the early stages first
        foreach stage [expr {$database eq "" ? $stages : {}}] {
            set candidate build/$level/results/asap7/$level/base/$stage.odb
            if {[file exists $candidate] && ($database eq "" || [file mtime $candidate] > [file mtime $database])} {
                set database $candidate
            }
        }
        if {$database eq ""} {
            puts "FLAT_TIMING FAIL: no database of $level under build/$level/results"
            exit 1
        }
        set stage [lindex [regexp -inline {[3-6]_[a-z]+} [file tail $database]] 0]
        if {$stage in {"" 3_place}} {
            set propagated 0
        }
        set netlist $work/${level}_[file rootname [file tail $database]].v
        set spef [file rootname $netlist].spef
        if {![file exists $spef] || [file mtime $database] > [file mtime $spef]} {
            puts "flat_timing: estimating the parasitics of $database"
            set ::env(FLAT_TIMING_ROLE) estimate
            set ::env(FLAT_TIMING_LIBS) [libraries SS]
            set ::env(FLAT_TIMING_DB) [file normalize $database]
            set ::env(FLAT_TIMING_NETLIST) $netlist
            set ::env(FLAT_TIMING_SPEF) $spef
            if {[catch {exec timeout 3600 openroad -threads $option(-threads) -no_splash -exit $script \
                    > $work/estimate_$level.log 2>@1}]} {
                puts "FLAT_TIMING FAIL: the estimate of $level stopped (log $work/estimate_$level.log)"
                exit 1
            }
        }
        foreach corner $option(-corners) {
            dict set inputs $level $corner [list $netlist $spef "$database, estimated parasitics"]
        }
    }
} else {
    foreach level {fec_top fec_tile} key {top tile} {
        foreach corner $option(-corners) {
            dict set inputs $level $corner [list $option(-${key}_netlist) [format $option(-${key}_spef) $corner] \
                "signoff's netlist and parasitics"]
        }
    }
}
dict for {level corners} $inputs {
    dict for {corner files} $corners {
        foreach path [lrange $files 0 1] {
            if {![file exists $path]} {
                lappend failures "missing $path"
            }
        }
    }
}
set sdcs {}
foreach mode $option(-modes) {
    dict set sdcs $mode constraints/fec_top/$mode.sdc
    if {![file exists constraints/fec_top/$mode.sdc]} {
        lappend failures "missing constraints/fec_top/$mode.sdc"
    }
}
set libraries {}
foreach corner $option(-corners) {
    dict set libraries $corner [libraries $corner]
}
foreach level {fec_top fec_tile} {
    set corner [lindex $option(-corners) 0]
    lassign [dict get $inputs $level $corner] netlist spef source
    puts "flat_timing: $level from $netlist and [format [string map [list $corner %s] $spef] CORNER] ($source)"
}
puts "flat_timing: clocks [expr {$propagated ? {propagated} : {ideal, since a level has no clock tree yet}}]"
if {[llength $failures]} {
    puts "FLAT_TIMING FAIL: [join [lsort -unique $failures] {; }]"
    exit 1
}

# Sessions
set rows {}
foreach corner $option(-corners) {
    foreach mode $option(-modes) {
        set ::env(FLAT_TIMING_ROLE) time
        set ::env(FLAT_TIMING_MODE) $mode
        set ::env(FLAT_TIMING_CORNER) $corner
        set ::env(FLAT_TIMING_LIBS) [dict get $libraries $corner]
        set ::env(FLAT_TIMING_TOP_NETLIST) [file normalize [lindex [dict get $inputs fec_top $corner] 0]]
        set ::env(FLAT_TIMING_TOP_SPEF) [file normalize [lindex [dict get $inputs fec_top $corner] 1]]
        set ::env(FLAT_TIMING_TILE_NETLIST) [file normalize [lindex [dict get $inputs fec_tile $corner] 0]]
        set ::env(FLAT_TIMING_TILE_SPEF) [file normalize [lindex [dict get $inputs fec_tile $corner] 1]]
        set ::env(FLAT_TIMING_SDC) [file normalize [dict get $sdcs $mode]]
        set ::env(FLAT_TIMING_PROPAGATED) $propagated
        set ::env(FLAT_TIMING_MAX_UNANNOTATED) $option(-max_unannotated)
        set ::env(FLAT_TIMING_RESULT) $work/${mode}_$corner.result
        set log $work/${mode}_$corner.log
        file delete $::env(FLAT_TIMING_RESULT)
        set started [clock seconds]
        catch {exec timeout 7200 sta -no_splash -threads $option(-threads) -exit $script > $log 2>@1}
        set row ""
        if {[file exists $::env(FLAT_TIMING_RESULT)]} {
            set channel [open $::env(FLAT_TIMING_RESULT)]
            set row [string trim [read $channel]]
            close $channel
        }
        if {[llength $row] != 13} {
            set row [list $mode $corner FAIL - - - - - - - - - "the session stopped (log $log)"]
        }
        lappend rows $row
        puts "flat_timing: $mode $corner [lindex $row 2] in [expr {[clock seconds] - $started}] s (log $log)"
    }
}

# Summary, slacks in ps
set format "%-8s %-6s %9s %10s %9s %10s %11s %10s %11s %10s %6s  %s"
puts ""
puts [format $format mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "into setup" "into hold" \
    "out setup" "out hold" "no RC" result]
set passed 1
foreach row $rows {
    lassign $row mode corner status setup_wns setup_tns hold_wns hold_tns into_setup into_hold out_setup out_hold \
        unannotated problems
    puts [format $format $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $into_setup $into_hold \
        $out_setup $out_hold $unannotated "$status[expr {$problems eq {} ? {} : ": $problems"}]"]
    if {$status ne "PASS"} {
        set passed 0
    }
}
if {$passed} {
    puts "FLAT_TIMING PASS"
    exit 0
}
puts "FLAT_TIMING FAIL"
exit 1
