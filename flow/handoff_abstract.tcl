# ============================================================================
# handoff_abstract.tcl
# Abstract LEF and netlist of the signed-off layout
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

set handoff_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
read_db  $::env(HANDOFF_LAYOUT)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every routing layer in use is blocked over the whole die. The block has
# nothing on TopMetal1 but its supply straps, so that layer's blockage is
# taken out again to leave the supply pins open to the chip's vias.
set raw_lef $handoff_dir/$design_top.raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set handle [open $raw_lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set skip 0
foreach line $lines {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && [info exists in_obs]} {
    set skip [expr {$layer eq "TopMetal1"}]
  }
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {[regexp {^\s*END\s*$} $line]} { unset -nocomplain in_obs; set skip 0 }
  if {!$skip} { lappend kept $line }
}
set handle [open $handoff_dir/$design_top.lef w]
puts -nonewline $handle [join $kept \n]
close $handle
file delete $raw_lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
write_verilog $handoff_dir/$design_top.v
