source flow/lamprey/eco.tcl

# On this outline the flat reading of the port budgets can take its reference register inside a partition,
# whose clock arrived 23 ps earlier at FF than the top's reference on the first layout, so a hold path from
# the stream's ready input that meets the top's margin can miss in the flat reading. The repair therefore
# sees that input's hold 15 ps earlier, which with the 10 ps margin leaves it 2 ps in the flat reading, and
# the constraint is put back before the result is timed.
set ready_hold_allowance 15

proc ready_reference {} {
  set file $::build/reports/eco_flow_mode.sdc
  write_sdc $file
  set text [read [set handle [open $file]]]
  close $handle
  set pattern {set_input_delay \S+ -clock \[get_clocks \{clk_core\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{m_axis_tready\}\]}
  if {![regexp $pattern $text -> pin]} {
    error "no hold budget with a reference register on m_axis_tready in $file"
  }
  return $pin
}

rename repair_eco repair_top_eco
proc repair_eco {} {
  global ready_hold_allowance
  set_mode flow
  set reference [get_pins [ready_reference]]
  set_input_delay [expr {-$ready_hold_allowance}] -min -clock clk_core -reference_pin $reference [get_ports m_axis_tready]
  repair_top_eco
  set_mode flow
  set_input_delay 0 -min -clock clk_core -reference_pin $reference [get_ports m_axis_tready]
}
