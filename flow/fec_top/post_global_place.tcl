# The top's own scan chains, stitched by location after global placement

source [file join [file dirname [info script]] .. common scan.tcl]

# Clock domain of a flop: follow its clock pin back through buffers and clock gates to a clock mux.
proc clock_domain {flop} {
  set iterm [$flop findITerm CLK]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [$inst getName] {
      u_core_clk_mux.* { return core }
      u_axi_clk_mux.* { return axi }
    }
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$inst findITerm CLK]
    } elseif { [string match BUF* $master] } {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set core_flops {}
set axi_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  switch [clock_domain $inst] {
    core { lappend core_flops $inst }
    axi { lappend axi_flops $inst }
    default { utl::error FLW 601 "[$inst getName] is on neither the core nor the AXI clock tree" }
  }
}
utl::info FLW 602 "top flops: [llength $core_flops] on core_clk, [llength $axi_flops] on axi_clk"

# Ten core_clk chains on scan_in[25:16] and one axi_clk chain on scan_in[26]. Each ends at the data input of
# its scan_out clamp, which the RTL leaves tied low.
set heads {}
set tails {}
for { set chain 16 } { $chain <= 25 } { incr chain } {
  lappend heads "scan_in\[$chain\]"
  lappend tails "u_scan_out_gate$chain.u_and/A"
}
# The stitch numbers its head buffers from 0 in every call, so each set is renamed after its scan_in bit.
proc rename_heads {first count} {
  set block [ord::get_db_block]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set bit [expr { $first + $chain }]
    [$block findInst scan_head_buffer$chain] rename scan_head_buffer$bit
    [$block findNet scan_head_$chain] rename scan_head_$bit
  }
}

# Each tile's clock enable register moves onto its gate's early branch after the tree is built (post_cts.tcl).
set chain_file $::env(TOP_SCAN_CHAINS)
scan::stitch -flops $core_flops -heads $heads -tails $tails -enable scan_en -file $chain_file.core \
  -early {u_seq.clock_enable_copy*}
rename_heads 16 10
scan::stitch -flops $axi_flops -heads {scan_in[26]} -tails {u_scan_out_gate26.u_and/A} -enable scan_en \
  -file $chain_file.axi
rename_heads 26 1

# One chain file, with the AXI chain numbered 10
set output [open $chain_file w]
set input [open $chain_file.core]
puts -nonewline $output [read $input]
close $input
set input [open $chain_file.axi]
foreach line [split [read $input] \n] {
  if { [string match "#*" $line] || $line == "" } {
    continue
  }
  if { [regexp {^chain 0 (.*)$} $line -> rest] } {
    set line "chain 10 $rest"
  }
  puts $output $line
}
close $input
close $output
file delete $chain_file.core $chain_file.axi

# Head and tail buffers join the supply nets
global_connect
estimate_parasitics -placement
