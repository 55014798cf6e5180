# Power intent read back on the synthesized fec_top

read_db $::env(TOP_RESULTS)/1_synth.odb
set upf_file [expr { [info exists ::env(UPF_FILE)] ? $::env(UPF_FILE) : "upf/fec_top_domains.upf" }]
read_upf -file $upf_file

set block [ord::get_db_block]
set failures {}

# Domains
array set domains {}
foreach domain [$block getPowerDomains] {
  set domains([$domain getName]) $domain
}
foreach name {PD_TOP PD_TILE} {
  if { ![info exists domains($name)] } {
    lappend failures "no power domain $name"
  }
}

# Every tile, and only tiles, in PD_TILE
if { [info exists domains(PD_TILE)] } {
  set elements [$domains(PD_TILE) getElements]
  foreach element $elements {
    set inst [$block findInst $element]
    if { $inst == "NULL" } {
      lappend failures "PD_TILE element $element is no instance"
    } elseif { [[$inst getMaster] getName] != "fec_tile" } {
      lappend failures "PD_TILE element $element is a [[$inst getMaster] getName]"
    }
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "fec_tile" && [lsearch -exact $elements [$inst getName]] < 0 } {
      lappend failures "tile [$inst getName] is not in PD_TILE"
    }
  }
}

# Isolation on the parent side, clamping to 0 on the sequencer's clamp
set isolations [$block getIsolations]
if { [llength $isolations] != 1 } {
  lappend failures "expected one isolation strategy, found [llength $isolations]"
}
foreach isolation $isolations {
  set seen [list [$isolation getAppliesTo] [$isolation getClampValue] [$isolation getIsolationSignal] \
    [$isolation getIsolationSense] [$isolation getLocation]]
  if { $seen ne [list outputs 0 {clamp[0]} high parent] } {
    lappend failures "isolation [$isolation getName] reads $seen"
  }
}

# The RTL net clamp comes from the sequencer's clamp registers, which synthesis keeps under their own names.
set registers 0
foreach inst [$block getInsts] {
  if { [string match {u_seq.clamp*} [$inst getName]] && [string match DFFHQN* [[$inst getMaster] getName]] } {
    incr registers
  }
}
if { $registers == 0 } {
  lappend failures "no clamp register in u_seq"
}

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "upf: $failure"
  }
  utl::error FLW 501 "the power intent does not match the synthesized top"
}
utl::info FLW 502 "upf: PD_TOP and PD_TILE with [llength [$domains(PD_TILE) getElements]] tiles, isolation on\
  clamp\[0\], read without error"
