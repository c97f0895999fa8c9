# ============================================================================
# setup.tcl
# Libraries, design and constraints for every stage
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# Stages after the clock tree set timing_corners first and time both corners.
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner [dict get $corner_cell_libs $corner]
    read_liberty -corner $corner [dict get $corner_sram_libs $corner]
  }
} else {
  read_liberty $cell_lib
  read_liberty $sram_lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# A stage goes on from the previous stage's database, the first from the
# synthesized netlist.
if {$::env(STAGE_INPUT) ne "" && [file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $design_top
}

# Stages after the clock tree set clock_tree_built first, so that the port
# budgets count from the tree's mean arrival. The scan swap rebuilds the
# flops, which would drop the exceptions that name them, so it reads the
# constraints itself afterwards.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists defer_constraints]} { read_sdc $sdc_file }
set_dont_use $dont_use_cells

source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

proc fail_if_text {file message} {
  set handle [open $file]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error $message
  }
}

proc require_constrained {name} {
  set report $::flow_dir/reports/$name.check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  fail_if_text $report "check_setup found unconstrained or unclocked paths ($report)"
}

file mkdir $flow_dir/reports
