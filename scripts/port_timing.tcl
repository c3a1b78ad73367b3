set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)

# the corner's cells and memories
# The kit's libraries give timing groups on output pins, a warning for each.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach library [list \
      AO_${vt}_${corner}_nldm_211120.lib.gz \
      INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz \
      SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
foreach memory {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$memory.lib
}

read_verilog $::env(VIEWS_NETLIST)
link_design mvs_engine
read_spef $::env(VIEWS_SPEF)

# clock of each port delay in the constraints
# The constraints are read as before the tree, so that no delay has a reference
# pin, and each port is then given a delay of 0 on its own clock. Slack is then
# the margin of the port's arc against the period.
set port_clocks [dict create]
rename set_input_delay constraints_input_delay
rename set_output_delay constraints_output_delay
proc record_clock {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [get_ports [lindex $args end]] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
proc set_input_delay {args} {
  record_clock {*}$args
  constraints_input_delay {*}$args
}
proc set_output_delay {args} {
  record_clock {*}$args
  constraints_output_delay {*}$args
}

source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# ports held constant in the mode have no arcs
# Case analysis may be set on a port and taken off again, or set on pins inside
# the block, so the ports' own logic values are read once the constraints hold.
set constant_ports {}
foreach port [all_inputs] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    lappend constant_ports [get_full_name $port]
  }
}
set_clock_uncertainty 0 [all_clocks]

dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    constraints_input_delay 0 -clock $clock $port
  } else {
    constraints_output_delay 0 -clock $clock $port
  }
}

# slack by port
# Setup and hold arcs of a model hold the block's derates, because the
# processor's derates act on delays and not on checks. Clock-to-output and
# clock tree arcs are nominal, and the processor derates them. Inputs are
# therefore timed with the derates of the constraints, and outputs and clock
# insertion without them.
proc port_rows {table port_clocks direction} {
  dict for {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] ne $direction || $name in $::constant_ports} {
      continue
    }
    set load [expr {$direction eq "output" ? [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]] : 0}]
    puts $table [join [list $name $direction $clock [get_property [get_clocks $clock] period] \
      [get_property $port slack_max] [get_property $port slack_min] [get_property $port slew_max] $load] ,]
  }
}
set table [open $::env(PORT_TIMING) w]
puts $table "port,direction,clock,period_ps,setup_slack_ps,hold_slack_ps,slew_ps,load_ff"
port_rows $table $port_clocks input
unset_timing_derate
port_rows $table $port_clocks output
close $table

# clock insertion at the sinks, memories included
# The mean, as the port budgets take it, counts the flip-flops alone.
set table [open $::env(CLOCK_TIMING) w]
puts $table "clock,slew_ps,sinks,min_ps,mean_ps,max_ps,register_min_ps,register_max_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set all_early {}
  set all_late {}
  set register_early {}
  set register_late {}
  set middle 0.0
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend all_early $early
    lappend all_late $late
    if {![string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend register_early $early
      lappend register_late $late
      set middle [expr {$middle + ($early + $late) / 2.0}]
    }
  }
  set sources [get_property $clock sources]
  puts $table [join [list $name [get_property $sources slew_max] [llength $all_early] \
    [tcl::mathfunc::min {*}$all_early] [expr {$middle / [llength $register_early]}] [tcl::mathfunc::max {*}$all_late] \
    [tcl::mathfunc::min {*}$register_early] [tcl::mathfunc::max {*}$register_late]] ,]
}
close $table
