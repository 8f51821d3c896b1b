# Goethite-EYE functional mode

# Core clock period
# One variable sets it for the flow and for both sign-offs: 889 ps at 1.125 GHz, the
# specification's, and 833 ps for the 1.2 GHz grade. cfg_clk runs at half the rate.
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
} else {
  set core_period 889
}

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports cfg_clk]
create_clock -name rd_clk -period 1250 [get_ports rd_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold scan shift and the reset bypass off in functional operation. The flow leaves both
# free (scan_ports_free) so that edges pass every clock gate and shift paths get hold repair.
if {![info exists ::scan_ports_free] || !$::scan_ports_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry twice the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

source /opt/signoff/sdc.tcl

# Record input and stop
set record_inputs [get_ports {rec_sample[*] rec_bit rec_valid trig_stop}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 320 $record_inputs
set_input_delay {*}$core_outside -min 0 $record_inputs

# Readout stream
set stream_outside [at_mean_arrival rd_clk]
set_input_delay {*}$stream_outside -max 625 [get_ports m_axis_tready]
set_input_delay {*}$stream_outside -min 0 [get_ports m_axis_tready]
set_output_delay {*}$stream_outside -max 625 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$stream_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid}]

# Settings and status
set settings_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
  s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set settings_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
  s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid cfg_irq}]
set settings_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$settings_outside -max 980 $settings_inputs
set_input_delay {*}$settings_outside -min 0 $settings_inputs
set_output_delay {*}$settings_outside -max 980 $settings_outputs
set_output_delay {*}$settings_outside -min 0 $settings_outputs

# Resets
# Each reset is asserted asynchronously and released through a synchronizer in every domain
# that sees it. The timed path is replaced by a bound of one core period, the fastest clock
# that any of them reaches.
set reset_ports [get_ports {core_rst_n cfg_rst_n rd_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Stream FIFO crossing
# Registers are found by their names in stream_fifo and bit_sync. A word is read only after
# the Gray pointer that covers it has passed two synchronizer stages, so each pointer bit and
# each stored word is bounded by one core period instead of being timed between unrelated
# edges. Synthesis may merge a Gray bit with the equal binary bit, so both names are taken.
proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}
set write_pointer [registers_matching {^u_stream_fifo\.write_(gray|pointer)\\?\[}]
set read_pointer [registers_matching {^u_stream_fifo\.read_(gray|pointer)\\?\[}]
set fifo_words [registers_matching {^u_stream_fifo\.storage}]
set write_pointer_first [registers_matching {^u_stream_fifo\.g_write_sync.*\.first_stage}]
set read_pointer_first [registers_matching {^u_stream_fifo\.g_read_sync.*\.first_stage}]
set_max_delay $core_period -ignore_clock_latency -from $write_pointer -to $write_pointer_first
set_false_path -hold -from $write_pointer -to $write_pointer_first
set_max_delay $core_period -ignore_clock_latency -from $read_pointer -to $read_pointer_first
set_false_path -hold -from $read_pointer -to $read_pointer_first
set stream_registers [all_registers -clock rd_clk -edge_triggered]
set_max_delay $core_period -ignore_clock_latency -from $fifo_words -to $stream_registers
set_false_path -hold -from $fifo_words -to $stream_registers

# Scan ports
# In functional operation the tester holds scan_in steady and does not observe scan_out,
# so both are bounded by one core period instead of a port budget. The flow instead times
# them from their chains' mean clock arrival with the shift window's minimum of 0 ps, so that hold
# repair also covers the paths from scan_in that shift mode times.
if {[info exists ::scan_ports_free] && $::scan_ports_free} {
  # Chains 0 to 13 run on core_clk, chain 14 on cfg_clk and chain 15 on rd_clk.
  foreach {first last clock} {0 13 core_clk 14 14 cfg_clk 15 15 rd_clk} {
    set scan_outside [at_mean_arrival $clock]
    for {set chain $first} {$chain <= $last} {incr chain} {
      set_input_delay {*}$scan_outside -max 300 [get_ports "scan_in\[$chain\]"]
      set_input_delay {*}$scan_outside -min 0 [get_ports "scan_in\[$chain\]"]
      set_output_delay {*}$scan_outside -max 300 [get_ports "scan_out\[$chain\]"]
      set_output_delay {*}$scan_outside -min 0 [get_ports "scan_out\[$chain\]"]
    }
  }
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
