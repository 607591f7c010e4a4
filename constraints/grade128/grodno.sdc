set core_period [expr {$mode eq "shift" ? 40.0 : 7.8125}]
set launch_pin [get_pins *.u_launch_mux.u_cell/X]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# video, host and report clocks
if {$mode ne "shift"} {
  create_clock -name vid_clk -period 31.25 [get_ports vid_clk]
  create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]

  # the report registers run on the falling-edge divide-by-two; the clock is named at the mux after the divider
  create_generated_clock -name rpt_launch -source [get_ports clk] -edges {2 4 6} $launch_pin

  # forwarded clock, from the rising-edge divide-by-two
  create_generated_clock -name rpt_clk -source [get_ports clk] -edges {1 3 5} [get_ports rpt_clk]
}

# clock edges at every clock pin stay within 0.59 ns, about 7.5% of the 7.8125 ns period and below the 0.64 ns
# point of the clock gates' tables, below which their delays are characterized densely. The forwarded rpt_clk
# is left out, since its only clock path is the output pad into the board's 10 pF.
set_max_transition -clock_path 0.59 [get_clocks -quiet {clk vid_clk spi_sclk rpt_launch}]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers, loads and limits
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# fanout is left to the library's own limit of 8 on every output (default_max_fanout), which timing applies
# whatever the constraints say. Capacitance and slew keep their library limits.

set video_inputs [get_ports {vid_valid vid_sweep vid_d[*]}]
set report_outputs [get_ports {rpt_valid rpt_d[*]}]
set host_inputs [get_ports {spi_mosi spi_cs_n}]
set other_inputs [get_ports {rst_n test_mode scan_en}]

if {$mode eq "shift"} {
  # tester timing against clk
  set shift_inputs [concat $video_inputs $host_inputs $other_inputs [get_ports {vid_clk spi_sclk}]]
  set_input_delay -clock clk -max 10.0 $shift_inputs
  set_input_delay -clock clk -min 0.0 $shift_inputs
  set_output_delay -clock clk -max 10.0 [all_outputs]
  set_output_delay -clock clk -min 0.0 [all_outputs]
  return
}

# video port
set_input_delay -clock vid_clk -max 14.0 $video_inputs
set_input_delay -clock vid_clk -min 2.0 $video_inputs

# report port
set_output_delay -clock rpt_clk -max 8.0 $report_outputs
set_output_delay -clock rpt_clk -min -1.0 $report_outputs

# host port
set_input_delay -clock spi_sclk -max 18.0 $host_inputs
set_input_delay -clock spi_sclk -min 0.0 $host_inputs
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# video fifo: Gray pointers through two-flop synchronizers, words read only behind the synchronized pointer
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks clk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks vid_clk]
# the same crossing has no hold relation, the two clocks come from different oscillators
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks vid_clk]

# host handshakes: toggles through two-flop synchronizers, held data stable while the toggle travels
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
# no hold relation between the host clock and clk, which are asynchronous
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# rst_n is asserted asynchronously and released through reset synchronizers
set_max_delay 7.8125 -ignore_clock_latency -from [get_ports rst_n]
# no hold relation for the asynchronous reset pin
set_false_path -hold -from [get_ports rst_n]

# irq is a level to a host on its own clock, bounded without an output delay
set_max_delay 7.8125 -ignore_clock_latency -to [get_ports irq]
# no hold relation at the interrupt pin
set_false_path -hold -to [get_ports irq]
