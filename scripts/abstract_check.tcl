# Tile abstract against flat timing at every tile pin: tclsh scripts/abstract_check.tcl [-corners {SS FF}]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set role [expr {[info exists ::env(ABSTRACT_CHECK_ROLE)] ? $::env(ABSTRACT_CHECK_ROLE) : "driver"}]
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# The driver runs this file again as an sta session for each view and corner. In the abstract view fec_tile is
# the Liberty cell of the tile's views, in the flat view its netlist with its parasitics under each instance.

# One view at one corner (sta)
if {$role eq "session"} {
    set view $::env(ABSTRACT_CHECK_VIEW)
    set result [open $::env(ABSTRACT_CHECK_RESULT) w]
    catch {suppress_message STA 1212}

    foreach library $::env(ABSTRACT_CHECK_LIBS) {
        read_liberty $library
    }
    if {$view eq "flat"} {
        read_verilog $::env(ABSTRACT_CHECK_TILE_NETLIST)
    }
    read_verilog $::env(ABSTRACT_CHECK_TOP_NETLIST)
    if {[catch {link_design fec_top} message]} {
        puts "abstract_check: fec_top does not link: $message"
        exit 1
    }
    foreach tile $::tiles {
        set instance [get_cells -quiet $tile]
        if {$instance eq ""} {
            puts "abstract_check: no instance $tile"
            exit 1
        }
        set is_cell [expr {[$instance liberty_cell] ne "NULL"}]
        if {$is_cell != ($view eq "abstract")} {
            puts "abstract_check: $tile is [expr {$is_cell ? {a Liberty cell} : {a netlist}}] in the $view view"
            exit 1
        }
    }

    proc read_parasitics {path args} {
        set divider [lindex [exec grep -m 1 {^\*DIVIDER} $path] 1]
        sta::set_path_divider $divider
        read_spef {*}$args $path
        sta::set_path_divider /
    }
    read_parasitics $::env(ABSTRACT_CHECK_TOP_SPEF)
    if {$view eq "flat"} {
        foreach tile $::tiles {
            read_parasitics $::env(ABSTRACT_CHECK_TILE_SPEF) -path $tile
        }
    }

    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_CHECK_SDC)
    set_propagated_clock [all_clocks]

    # Leaf pins that a tile pin reaches: the loads inside the tile for an input in the flat view, the loads in the
    # top for an output. In the abstract view an input is its own endpoint.
    proc loads {pin tile side} {
        set found {}
        set iterator [$pin connected_pin_iterator]
        while {[$iterator has_next]} {
            set other [$iterator next]
            if {![$other is_leaf] || [get_property $other direction] ne "input"} {
                continue
            }
            set inside [string match $tile/* [get_full_name $other]]
            if {$inside == ($side eq "inside")} {
                lappend found $other
            }
        }
        $iterator finish
        return $found
    }
    proc slack {pins side} {
        set worst ""
        foreach pin $pins {
            set value [get_property $pin slack_$side]
            if {[string is double -strict $value] && abs($value) < 1e20 && ($worst eq "" || $value < $worst)} {
                set worst $value
            }
        }
        return $worst
    }

    # Slack of every tile pin but the clock
    set worst {}
    foreach tile $::tiles {
        foreach pin [get_pins $tile/*] {
            # The tile's Liberty gives its supply pins as plain inputs, and the netlist has none.
            set name [lindex [split [get_full_name $pin] /] end]
            if {$name in {clk VDD VSS}} {
                continue
            }
            set direction [get_property $pin direction]
            if {$direction eq "input"} {
                set reached [expr {$view eq "abstract" ? [list $pin] : [loads $pin $tile inside]}]
            } else {
                set reached [loads $pin $tile outside]
            }
            set setup [slack $reached max]
            set hold [slack $reached min]
            puts $result [join [list $tile $name $direction [llength $reached] $setup $hold] \t]
            regsub {\[\d+\]$} $name {} port
            foreach check {setup hold} value [list $setup $hold] {
                if {$value eq ""} {
                    continue
                }
                if {![dict exists $worst $port $check] || $value < [lindex [dict get $worst $port $check] 0]} {
                    dict set worst $port $check [list $value $direction $reached]
                }
            }
        }
    }
    close $result

    # Worst path of each port and check, for the table's start and end points
    set paths [open $::env(ABSTRACT_CHECK_PATHS) w]
    dict for {port checks} $worst {
        dict for {check entry} $checks {
            lassign $entry value direction reached
            set side [expr {$check eq "setup" ? "max" : "min"}]
            set through [expr {$view eq "abstract" && $direction eq "input" ? "-to" : "-through"}]
            set path [lindex [find_timing_paths -path_delay $side $through $reached -group_path_count 1] 0]
            if {$path eq ""} {
                continue
            }
            puts $paths [join [list $port $check [format %.1f $value] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]] \t]
            puts "\nabstract_check: worst $check path of $port ($view)"
            report_checks -path_delay $side $through $reached -fields {slew cap input_pins} -digits 1
        }
    }
    close $paths
    exit 0
}

# Driver (tclsh)
array set option [list -top_netlist build/signoff/fec_top/layout/final.v \
    -tile_netlist build/signoff/fec_tile/layout/final.v \
    -top_spef build/signoff/fec_top/parasitics/%s.spef -tile_spef build/signoff/fec_tile/parasitics/%s.spef \
    -abstract build/fec_tile/abstract/fec_tile_%s.lib -sdc constraints/fec_top/func.sdc \
    -corners {SS FF} -views {abstract flat} -tolerance 10 -work build/abstract_check -run "" -threads 2]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {[info exists option($name)] && $index + 1 < [llength $argv]} {
        set option($name) [lindex $argv [incr index]]
    } else {
        puts stderr "abstract_check: unknown option $name"
        exit 2
    }
}
cd $root
set work [file normalize $option(-work)]
file mkdir $work $work/lib
set failures {}

foreach tool {sta timeout} {
    if {[auto_execok $tool] eq ""} {
        puts "ABSTRACT_CHECK FAIL: $tool not found"
        exit 1
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    puts "ABSTRACT_CHECK FAIL: FLOW_HOME is not set"
    exit 1
}

# Kit Liberty of a corner, as scripts/flat_timing.tcl reads it. The SEQ views are read from copies without the
# ICG conditions, since OpenSTA drops the clock behind a gate whose conditioned arcs do not hold.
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
foreach corner $option(-corners) {
    foreach path [list $option(-top_netlist) $option(-tile_netlist) $option(-sdc) \
                      [format $option(-top_spef) $corner] [format $option(-tile_spef) $corner] \
                      [format $option(-abstract) $corner]] {
        if {![file exists $path]} {
            lappend failures "missing $path"
        }
    }
    dict set libraries $corner [libraries $corner]
}
if {[llength $failures]} {
    puts "ABSTRACT_CHECK FAIL: [join [lsort -unique $failures] {; }]"
    exit 1
}
set run [expr {$option(-run) eq "" ? "-" : $option(-run)}]
puts "abstract_check: fec_top from $option(-top_netlist), fec_tile from $option(-tile_netlist) or\
    [format $option(-abstract) CORNER], parasitics from [format $option(-top_spef) CORNER] and\
    [format $option(-tile_spef) CORNER], run $run"

# Sessions, one view and corner each, since the flat top needs most of the memory
foreach corner $option(-corners) {
    foreach view $option(-views) {
        set ::env(ABSTRACT_CHECK_ROLE) session
        set ::env(ABSTRACT_CHECK_VIEW) $view
        set libs [dict get $libraries $corner]
        if {$view eq "abstract"} {
            lappend libs [file normalize [format $option(-abstract) $corner]]
        }
        set ::env(ABSTRACT_CHECK_LIBS) $libs
        set ::env(ABSTRACT_CHECK_TOP_NETLIST) [file normalize $option(-top_netlist)]
        set ::env(ABSTRACT_CHECK_TILE_NETLIST) [file normalize $option(-tile_netlist)]
        set ::env(ABSTRACT_CHECK_TOP_SPEF) [file normalize [format $option(-top_spef) $corner]]
        set ::env(ABSTRACT_CHECK_TILE_SPEF) [file normalize [format $option(-tile_spef) $corner]]
        set ::env(ABSTRACT_CHECK_SDC) [file normalize $option(-sdc)]
        set ::env(ABSTRACT_CHECK_RESULT) $work/pins_${view}_$corner.tsv
        set ::env(ABSTRACT_CHECK_PATHS) $work/paths_${view}_$corner.tsv
        set log $work/${view}_$corner.log
        file delete $::env(ABSTRACT_CHECK_RESULT) $::env(ABSTRACT_CHECK_PATHS)
        set started [clock seconds]
        if {[catch {exec timeout 7200 sta -no_splash -threads $option(-threads) -exit $script > $log 2>@1}] ||
            ![file exists $::env(ABSTRACT_CHECK_PATHS)]} {
            puts "ABSTRACT_CHECK FAIL: the $view session at $corner stopped (log $log)"
            exit 1
        }
        puts "abstract_check: $view $corner in [expr {[clock seconds] - $started}] s (log $log)"
    }
}

# Pins of both views side by side
proc read_table {path} {
    set rows {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}
proc ps {value} {
    expr {$value eq "" ? "-" : [format %.1f $value]}
}
set pins [open $work/abstract_check_pins.tsv w]
puts $pins [join {run corner tile pin direction check abstract flat difference} \t]
set summary {}
set mismatches {}
foreach corner $option(-corners) {
    set flat {}
    foreach row [read_table $work/pins_flat_$corner.tsv] {
        lassign $row tile name direction count setup hold
        dict set flat $tile/$name [list $setup $hold]
    }
    foreach row [read_table $work/pins_abstract_$corner.tsv] {
        lassign $row tile name direction count setup hold
        if {![dict exists $flat $tile/$name]} {
            lappend mismatches "$tile/$name is missing from the flat view"
            continue
        }
        regsub {\[\d+\]$} $name {} port
        foreach check {setup hold} abstract [list $setup $hold] other [dict get $flat $tile/$name] {
            set difference [expr {$abstract ne "" && $other ne "" ? $abstract - $other : ""}]
            puts $pins [join [list $run $corner $tile $name $direction $check [ps $abstract] [ps $other] \
                [ps $difference]] \t]
            if {($abstract eq "") != ($other eq "")} {
                lappend mismatches "$tile/$name $check at $corner is timed in one view only"
            }
            set key [list $corner $direction $port $check]
            if {![dict exists $summary $key]} {
                dict set summary $key {abstract "" flat "" most "" least "" pin "" pins 0}
            }
            set entry [dict get $summary $key]
            dict incr entry pins
            foreach field {abstract flat} value [list $abstract $other] {
                if {$value ne "" && ([dict get $entry $field] eq "" || $value < [dict get $entry $field])} {
                    dict set entry $field $value
                }
            }
            if {$difference ne ""} {
                if {[dict get $entry most] eq "" || $difference > [dict get $entry most]} {
                    dict set entry most $difference
                    dict set entry pin $tile/$name
                }
                if {[dict get $entry least] eq "" || $difference < [dict get $entry least]} {
                    dict set entry least $difference
                }
            }
            dict set summary $key $entry
        }
    }
}
close $pins

# Table of the differences in ps. A positive difference means that the abstract is optimistic.
set table [open $work/abstract_check.tsv w]
puts $table [join {run corner direction port check pins "abstract worst" "flat worst" "difference of worst" \
    "most optimistic" "at pin" "most pessimistic" "abstract start" "abstract end" "flat start" "flat end"} \t]
set format "%-3s %-6s %-10s %-5s %5s %9s %9s %9s %10s %10s  %s"
puts ""
puts [format $format "" in/out port check pins abstract flat "of worst" optimistic pessimistic "at pin"]
set optimistic {}
foreach corner $option(-corners) {
    set ends {}
    foreach view {abstract flat} {
        foreach row [read_table $work/paths_${view}_$corner.tsv] {
            lassign $row port check value start end
            dict set ends $view $port $check [list $start $end]
        }
    }
    foreach key [lsort [dict keys $summary]] {
        if {[lindex $key 0] ne $corner} {
            continue
        }
        lassign $key corner direction port check
        set entry [dict get $summary $key]
        set abstract [dict get $entry abstract]
        set other [dict get $entry flat]
        set difference [expr {$abstract ne "" && $other ne "" ? $abstract - $other : ""}]
        set row [list $run $corner $direction $port $check [dict get $entry pins] [ps $abstract] [ps $other] \
            [ps $difference] [ps [dict get $entry most]] [dict get $entry pin] [ps [dict get $entry least]]]
        foreach view {abstract flat} {
            if {[dict exists $ends $view $port $check]} {
                lappend row {*}[dict get $ends $view $port $check]
            } else {
                lappend row - -
            }
        }
        puts $table [join $row \t]
        puts [format $format $corner [expr {$direction eq "input" ? "into" : "out"}] $port $check \
            [dict get $entry pins] [ps $abstract] [ps $other] [ps $difference] [ps [dict get $entry most]] \
            [ps [dict get $entry least]] [dict get $entry pin]]
        if {[dict get $entry most] ne "" && [dict get $entry most] > $option(-tolerance)} {
            lappend optimistic "$port $check at $corner by [ps [dict get $entry most]] ps at [dict get $entry pin]"
        }
    }
}
close $table
puts "\nabstract_check: tables $work/abstract_check.tsv (ports) and $work/abstract_check_pins.tsv (pins)"

# Verdict, with the abstract never more optimistic than the tolerance
foreach item [lrange $mismatches 0 9] {
    puts "abstract_check: $item"
}
if {[llength $mismatches]} {
    puts "abstract_check: [llength $mismatches] pins differ in what is timed"
}
foreach item $optimistic {
    puts "abstract_check: the abstract is optimistic on $item"
}
if {[llength $mismatches] || [llength $optimistic]} {
    puts "ABSTRACT_CHECK FAIL"
    exit 1
}
puts "ABSTRACT_CHECK PASS"
exit 0
