# ============================================================================
# clock_measure.tcl
# Clock arrivals at registers and macro clock pins
# ============================================================================

# Arrivals are the rising late ones of the corner that is loaded, so a
# session that measures has one corner only.

proc register_clock_pins {clock} {
  set pins {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[string match *u_sram [get_full_name $register]]} continue
    lappend pins {*}[get_pins -of_objects $register -filter "is_clock==1"]
  }
  return $pins
}

proc macro_clock_pins {pin_names} {
  set pins {}
  foreach name $pin_names {
    lappend pins {*}[get_pins -hier */u_sram/$name]
  }
  return $pins
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
