# ============================================================================
# setup.tcl
# Libraries, design and constraints for every stage
# ============================================================================

# A revision with settings of its own names them in FLOW_SETTINGS_FILE;
# they start from the shared ones and change only what they name.
if {[info exists ::env(FLOW_SETTINGS_FILE)] && $::env(FLOW_SETTINGS_FILE) ne ""} {
  source $::env(FLOW_SETTINGS_FILE)
} else {
  source flow/settings.tcl
}
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lef $extra_lefs { read_lef $lef }
# Stages after the clock tree set timing_corners first and time both corners.
if {[info exists ::timing_corners]} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    read_liberty -corner $corner [dict get $corner_cell_libs $corner]
    read_liberty -corner $corner [dict get $corner_sram_libs $corner]
    foreach lib [extra_sram_libs $corner] { read_liberty -corner $corner $lib }
  }
} else {
  read_liberty $cell_lib
  read_liberty $sram_lib
  foreach lib [extra_sram_libs slow] { read_liberty $lib }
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

source $::env(PLATFORM_DIR)/setRC.tcl
# A revision may fit the wire estimates to sign-off's extraction
if {[info exists wire_rc_fit] && $wire_rc_fit ne ""} { source $wire_rc_fit }
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Stages after the clock tree set clock_tree_built first, so that the port
# budgets count from the tree's mean arrival. Their wires are estimated, or
# extracted where the input is routed (routed_input), before the constraints
# are read, because the budgets take the register nearest the mean as their
# reference once and keep it. The scan swap rebuilds the flops, which would
# drop the exceptions that name them, so it reads the constraints itself.
if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
if {![info exists ::routed_input]} { set ::routed_input 0 }
if {$::clock_tree_built} {
  if {$::routed_input} {
    load_extracted_parasitics $extraction_rules
  } else {
    estimate_parasitics -placement
  }
}
if {![info exists defer_constraints]} { read_sdc $sdc_file }
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Stage procedures
# ----------------------------------------------------------------------------
proc save_stage {name} {
  write_db  $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# Buffers, inverters, delay cells and cells of no unit that only join
# members of the SISO group, alone or in trees of their own kind, are added
# to it, so that the region keeps the wires between its own cells. New
# repair and clock cells join no group unless told.
proc buffer_root {parents inst} {
  while {[dict get $parents $inst] ne $inst} { set inst [dict get $parents $inst] }
  return $inst
}

proc join_siso_group {} {
  set block [ord::get_db_block]
  set group [$block findGroup siso_group]
  if {$group eq "NULL"} return

  # Trees of free buffers joined by nets
  set parents {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    # Spare cells keep the place that their grid point gives them
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] || ![string match {*/*} [$inst getName]]} {
      dict set parents $inst $inst
    }
  }
  set outside {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set buffers {}
    set foreign [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $parents $inst]} {
        lappend buffers $inst
      } elseif {[$inst getGroup] ne $group} {
        set foreign 1
      }
    }
    if {![llength $buffers]} continue
    set root [buffer_root $parents [lindex $buffers 0]]
    foreach inst [lrange $buffers 1 end] {
      set other [buffer_root $parents $inst]
      if {$other ne $root} { dict set parents $other $root }
    }
    if {$foreign} { lappend outside $root }
  }

  # A tree that touches nothing outside the group joins it
  set barred {}
  foreach root $outside { dict set barred [buffer_root $parents $root] 1 }
  set joined 0
  foreach inst [dict keys $parents] {
    if {[dict exists $barred [buffer_root $parents $inst]]} continue
    $group addInst $inst
    incr joined
  }
  puts "join_siso_group: $joined cells joined"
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
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report.all
  # The note that timing runs without wires is no fault of the constraints.
  set handle [open $report.all]
  set lines [lsearch -all -inline -not [split [read $handle] \n] {*EST-0329*}]
  close $handle
  # Spare flops have their clocks tied low on purpose. Their pins are left
  # out, and so is a heading under which nothing else is listed.
  set kept {}
  set heading {}
  set dropped 0
  foreach line [concat $lines [list END]] {
    if {[regexp {^\s+spare_\d+_\d+/} $line]} {
      incr dropped
      continue
    }
    if {[string trim $line] eq ""} continue
    if {[regexp {^\S} $line]} {
      if {$heading ne "" && !$dropped} { lappend kept $heading }
      set heading [expr {$line eq "END" ? "" : $line}]
      set dropped 0
      continue
    }
    if {$heading ne ""} {
      lappend kept $heading
      set heading {}
    }
    lappend kept $line
  }
  set lines $kept
  file delete $report.all
  set handle [open $report w]
  puts -nonewline $handle [string trim [join $lines \n]]
  close $handle
  fail_if_text $report "check_setup found unconstrained or unclocked paths ($report)"
}

file mkdir $flow_dir/reports
