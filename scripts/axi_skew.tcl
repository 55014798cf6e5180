# core_clk against axi_clk at the crossing registers, a measurement with no limit:
# tclsh scripts/axi_skew.tcl [-from_databases | -db ODB]

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set role [expr {[info exists ::env(AXI_SKEW_ROLE)] ? $::env(AXI_SKEW_ROLE) : "driver"}]

# The driver runs this file again for each corner, in openroad for a database (with estimated parasitics)
# and in sta for signoff's netlist and parasitics.
if {$role eq "session"} {
    set corner $::env(AXI_SKEW_CORNER)
    catch {suppress_message STA 1212}
    foreach library $::env(AXI_SKEW_LIBS) {
        read_liberty $library
    }
    if {$::env(AXI_SKEW_DB) ne ""} {
        read_db $::env(AXI_SKEW_DB)
        set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
        source $root/flow/common/rc.tcl
        estimate_parasitics -placement
    } else {
        read_verilog $::env(AXI_SKEW_NETLIST)
        link_design fec_top
        read_spef $::env(AXI_SKEW_SPEF)
    }
    set ::clock_tree_built 1
    read_sdc $::env(AXI_SKEW_SDC)
    set_propagated_clock [all_clocks]

    # Tree arrival at a register's clock pin: midway between early and late, less the clock's own source
    # latency
    array set source $::env(AXI_SKEW_SOURCE)
    proc clock_pin {pin} {
        set instance [get_cells -quiet -of_objects $pin]
        if {$instance eq ""} {
            return ""
        }
        return [lindex [get_pins -of_objects $instance -filter "is_register_clock == 1"] 0]
    }
    proc tree_arrival {pin clock} {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        lassign $::source($clock) source_min source_max
        return [expr {($early + $late) / 2.0 - ($source_min + $source_max) / 2.0}]
    }

    # Every crossing pair: each register on the capturing clock that a path from the other clock reaches,
    # with every register of the launching clock in its fan-in
    set output [open $::env(AXI_SKEW_PAIRS) w]
    set pairs 0
    set worst 0.0
    foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
        # Path ends lapse at the next timing query, so their endpoints are taken first.
        set endpoints [lmap end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
            -path_delay max -group_path_count 1000000 -endpoint_path_count 1] { get_property $end endpoint }]
        foreach data $endpoints {
            set capture_pin [clock_pin $data]
            if {$capture_pin eq ""} {
                continue
            }
            set capture_arrival [tree_arrival $capture_pin $capture]
            foreach start [get_fanin -to $data -startpoints_only -flat] {
                set launch_pin [clock_pin $start]
                if {$launch_pin eq ""} {
                    continue
                }
                if {$launch ni [lmap clock [get_property $launch_pin clocks] { get_name $clock }]} {
                    continue
                }
                set launch_arrival [tree_arrival $launch_pin $launch]
                set skew [expr {$capture_arrival - $launch_arrival}]
                puts $output [join [list $corner $launch $capture [get_full_name $launch_pin] \
                    [get_full_name $capture_pin] [format %.1f $launch_arrival] [format %.1f $capture_arrival] \
                    [format %.1f $skew]] \t]
                incr pairs
                if {abs($skew) > abs($worst)} {
                    set worst $skew
                }
            }
        }
    }
    close $output
    puts "axi_skew: $corner, $pairs pairs, worst tree skew [format %.1f $worst] ps"
    exit 0
}

# Driver (tclsh)
array set option [list -netlist build/signoff/fec_top/layout/final.v -spef build/signoff/fec_top/parasitics/%s.spef \
    -tile_lib build/fec_tile/abstract/fec_tile_%s.lib -sdc constraints/fec_top/func.sdc -corners {SS FF} \
    -from_databases 0 -db "" -work build/scan_sta/axi_skew -threads 2 -show 10]
for {set index 0} {$index < [llength $argv]} {incr index} {
    set name [lindex $argv $index]
    if {$name eq "-from_databases"} {
        set option($name) 1
    } elseif {[info exists option($name)] && $index + 1 < [llength $argv]} {
        set option($name) [lindex $argv [incr index]]
    } else {
        puts stderr "axi_skew: unknown option $name"
        exit 2
    }
}
cd $root
set work [file normalize $option(-work)]
file mkdir $work
set failures {}
if {![info exists ::env(FLOW_HOME)]} {
    puts "AXI_SKEW FAIL: FLOW_HOME is not set"
    exit 1
}

# Layout
set database $option(-db)
if {$option(-from_databases) && $database eq ""} {
    foreach stage {6_final 5_route 4_cts 3_place} {
        set candidate build/fec_top/results/asap7/fec_top/base/$stage.odb
        if {[file exists $candidate] && ($database eq "" || [file mtime $candidate] > [file mtime $database])} {
            set database $candidate
        }
    }
    if {$database eq ""} {
        lappend failures "no database of fec_top under build/fec_top/results"
    }
}
if {$database ne ""} {
    if {![file exists $database]} {
        lappend failures "missing $database"
    } elseif {[regexp {(^|_)[1-3]_[a-z_]+\.odb$} [file tail $database]]} {
        lappend failures "$database is from before the clock tree"
    }
    set source "$database, estimated parasitics"
    set tool openroad
} else {
    foreach path [list $option(-netlist) {*}[lmap corner $option(-corners) { format $option(-spef) $corner }]] {
        if {![file exists $path]} {
            lappend failures "missing $path"
        }
    }
    set source "$option(-netlist) and [format [string map {%s CORNER} $option(-spef)]]"
    set tool sta
}

# Source latency of each clock, as the SDC sets it, either one value or a window
set windows [dict create core_clk {0 0} axi_clk {0 0}]
if {![file exists $option(-sdc)]} {
    lappend failures "missing $option(-sdc)"
} else {
    set channel [open $option(-sdc)]
    set text [read $channel]
    close $channel
    set found 0
    foreach {line side value clock} [regexp -all -inline -line \
            {^\s*set_clock_latency\s+-source\s+(?:-(min|max)\s+)?([0-9.]+)\s+\[get_clocks\s+(\w+)\]} $text] {
        set window [dict get $windows $clock]
        if {$side eq ""} {
            set window [list $value $value]
        } else {
            lset window [expr {$side eq "max"}] $value
        }
        dict set windows $clock $window
        incr found
    }
    if {$found == 0} {
        lappend failures "$option(-sdc) sets no source latency"
    }
}

# Kit Liberty of a corner and the tile's view
proc libraries {corner tile_lib} {
    set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set found {}
    foreach vt {RVT LVT SLVT} {
        foreach kind [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                          SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend found $directory/asap7sc7p5t_$kind
        }
    }
    lappend found [format $tile_lib $corner]
    foreach path $found {
        if {![file exists $path]} {
            lappend ::failures "missing $path"
        }
    }
    return $found
}
set libraries {}
foreach corner $option(-corners) {
    dict set libraries $corner [libraries $corner $option(-tile_lib)]
}
puts "axi_skew: fec_top from $source, constraints $option(-sdc)"
puts "axi_skew: axi_clk source latency [join [dict get $windows axi_clk] { to }] ps, left out of the tree skew"
if {[llength $failures]} {
    puts "AXI_SKEW FAIL: [join [lsort -unique $failures] {; }]"
    exit 1
}

# Sessions
set rows {}
foreach corner $option(-corners) {
    set ::env(AXI_SKEW_ROLE) session
    set ::env(AXI_SKEW_CORNER) $corner
    set ::env(AXI_SKEW_LIBS) [dict get $libraries $corner]
    set ::env(AXI_SKEW_DB) [expr {$database eq "" ? "" : [file normalize $database]}]
    set ::env(AXI_SKEW_NETLIST) [file normalize $option(-netlist)]
    set ::env(AXI_SKEW_SPEF) [file normalize [format $option(-spef) $corner]]
    set ::env(AXI_SKEW_SDC) [file normalize $option(-sdc)]
    set ::env(AXI_SKEW_SOURCE) $windows
    set ::env(AXI_SKEW_PAIRS) $work/pairs_$corner.tsv
    file delete $::env(AXI_SKEW_PAIRS)
    set log $work/$corner.log
    if {[catch {exec timeout 3600 $tool -no_splash -threads $option(-threads) -exit $script > $log 2>@1}] \
            || ![file exists $::env(AXI_SKEW_PAIRS)]} {
        puts "AXI_SKEW FAIL: the $corner session stopped (log $log)"
        exit 1
    }
    set channel [open $::env(AXI_SKEW_PAIRS)]
    foreach line [split [string trim [read $channel]] \n] {
        if {$line ne ""} {
            lappend rows [split $line \t]
        }
    }
    close $channel
}

# Report, worst first; the window shows what the outside divider adds to the tree skew
set format "%-3s %-9s %-9s %9s %9s %8s %17s  %s"
puts [format $format corner launch capture "launch ps" "capture ps" "skew ps" "with window ps" "registers"]
set passed [expr {[llength $rows] > 0}]
set worst {}
foreach corner $option(-corners) {
    foreach direction {{core_clk axi_clk} {axi_clk core_clk}} {
        lassign $direction launch capture
        set selected [lsearch -all -inline -index 1 [lsearch -all -inline -index 0 $rows $corner] $launch]
        if {![llength $selected]} {
            puts "AXI_SKEW FAIL: no path from $launch to $capture at $corner"
            set passed 0
            continue
        }
        set sorted [lsort -decreasing -command {apply {{one other} {
            expr {abs([lindex $one 7]) < abs([lindex $other 7]) ? -1 : abs([lindex $one 7]) > abs([lindex $other 7])}
        }}} $selected]
        lassign [dict get $windows $launch] launch_min launch_max
        lassign [dict get $windows $capture] capture_min capture_max
        foreach row [lrange $sorted 0 [expr {$option(-show) - 1}]] {
            lassign $row - - - launch_pin capture_pin launch_arrival capture_arrival skew
            set low [format %.1f [expr {$skew + $capture_min - $launch_max}]]
            set high [format %.1f [expr {$skew + $capture_max - $launch_min}]]
            puts [format $format $corner $launch $capture $launch_arrival $capture_arrival $skew "$low to $high" \
                "$launch_pin -> $capture_pin"]
        }
        set top [lindex $sorted 0 7]
        lappend worst "$launch to $capture at $corner: [llength $selected] pairs, worst $top ps"
    }
}
puts "axi_skew: [join $worst {; }] (every pair in $work/pairs_CORNER.tsv)"
if {$passed} {
    puts "AXI_SKEW MEASURED (no limit, since sign-off times every crossing path)"
    exit 0
}
puts "AXI_SKEW FAIL (no crossing found)"
exit 1
