# Stage check on one database and one mode: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies. Any of them fails the run.
#   STAGE_CHECK_DB     database in RESULTS_DIR
#   STAGE_CHECK_SDC    the mode's SDC
#   STAGE_CHECK_MODE   mode name, for messages and the report
#   STAGE_CHECK_LEGAL  1 once cells are legalized, 0 after global placement
#   STAGE_CHECK_TREE   1 once the clock tree is built

source $::env(SCRIPTS_DIR)/util.tcl

set ::check_failures 0
proc check_fail {message} {
    puts "CHECK FAIL: $message"
    incr ::check_failures
}

set mode $::env(STAGE_CHECK_MODE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Constraints
# Any warning while the SDC is read means that some name matched nothing or a command was refused.
set ::clock_tree_built [expr {[env_var_equals STAGE_CHECK_TREE 1]}]
set sdc_log ""
set sdc_failed [catch {tee -variable sdc_log -quiet "read_sdc $::env(STAGE_CHECK_SDC)"} sdc_error]
if {$sdc_failed} {
    check_fail "$mode: reading $::env(STAGE_CHECK_SDC) stopped: $sdc_error"
}
foreach line [split $sdc_log \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        check_fail "$mode: $line"
    }
}

# Endpoints, clocks and inputs
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock}
foreach line [split [string trim $setup_log] \n] {
    if {$line ne ""} {
        check_fail "$mode: $line"
    }
}

# Macros: placed inside the core, on the manufacturing grid, upright or mirrored, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    lappend macros $inst
    if {![$inst isPlaced]} {
        check_fail "macro $name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        check_fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        check_fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        check_fail "macro $name is rotated ([$inst getOrient])"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            check_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies: every supply pin on a net of its kind, and every supply net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr unconnected] <= 20} {
                check_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 20} {
    check_fail "[expr {$unconnected - 20}] more supply pins are unconnected"
}
set grid_args [expr {$::env(STAGE_CHECK_LEGAL) ? {} : {-floorplanning}}]
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[catch {tee -variable grid_log -quiet "check_power_grid -net [$net getName] $grid_args"} grid_error]} {
        check_fail "supply net [$net getName]: $grid_error"
    }
}
if {$supplies == 0} {
    check_fail "the database has no supply net"
}

# Placement legality, once legalized
if {$::env(STAGE_CHECK_LEGAL)} {
    if {[catch {check_placement -verbose} violations]} {
        check_fail "check_placement stopped: $violations"
    } elseif {$violations > 0} {
        check_fail "$violations placement violations"
    }
}

# Timing at this stage, for the record
proc check_timing_report {} {
    report_tns -max
    report_worst_slack -max
    report_tns -min
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 20 -format end
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}
    report_checks -path_delay min -group_path_count 5
}
if {[env_var_exists_and_non_empty STAGE_CHECK_REPORT] && !$sdc_failed} {
    set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_CHECK_DB)].spef
    if {[file exists $spef]} {
        # One annotation a corner: a single read leaves the fast corner a few ps off
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics -placement
    }
    tee -file $::env(STAGE_CHECK_REPORT) -quiet check_timing_report
    puts "Timing ($mode): [join [lrange [split [exec cat $::env(STAGE_CHECK_REPORT)] \n] 0 3] {, }]"
}

if {$::check_failures > 0} {
    puts "Stage check of $::env(STAGE_CHECK_DB) in mode $mode: $::check_failures failures"
    exit 1
}
puts "Stage check of $::env(STAGE_CHECK_DB) in mode $mode: clean"
