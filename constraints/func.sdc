# core clock
create_clock -name core_clk -period 7.272 [get_ports clk]

# report clock
# The divided clock starts at the buffer after the divider register, because the tree builder stops on a clock generated at a register output.
set report_divider [get_pins -hierarchical */u_rpt_div_buf/u_cell/X]
create_generated_clock -name rpt_div_clk -source [get_ports clk] -divide_by 2 $report_divider
# forwarded through its own pad to the board
create_generated_clock -name rpt_clk -source $report_divider -master_clock rpt_div_clk -divide_by 1 [get_ports rpt_clk]

# sample and spi clocks
create_clock -name smp_clk -period 10.0 [get_ports smp_clk]
create_clock -name spi_clk -period 50.0 [get_ports spi_sck]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode
# test_mode low selects the functional clocks at the test clock muxes and keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
# scan enable is low outside scan shift
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# sample port
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay -clock smp_clk -max 4.5 $sample_inputs
set_input_delay -clock smp_clk -min 1.0 $sample_inputs

# report port, against the forwarded clock at its pin
# the receiver and board take 6.5 ns before the next rising edge
set report_outputs [get_ports {rpt_data[*] rpt_valid}]
set_output_delay -clock rpt_clk -max 6.5 $report_outputs
set_output_delay -clock rpt_clk -min 0.0 $report_outputs

# spi port, mode 0
# mosi and cs_n are valid 20 ns before the rising sck edge that samples them, 30 ns after the edge before it.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -max 30.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
# miso changes after the rising edge that samples the bit before it, and the host takes 20 ns before the next rising edge.
set_output_delay -clock spi_clk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# asynchronous pins
# rst_n only reaches reset synchronizers and the spi holding registers, so its release is bounded instead of timed against a clock.
# The bound is 10 ns, because the delay chain that scan shift hold needs behind the rst_n pad takes up to 3.5 ns at the slow corner.
set_max_delay 10.0 -from [get_ports rst_n]
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host reads without a clock, so only its delay through the pad is bounded
set_max_delay 10.0 -to [get_ports irq]
# no hold check on the asynchronous interrupt output
set_false_path -hold -to [get_ports irq]

# clock domain crossings
# sample fifo: gray pointers and fifo words between smp_clk and core_clk are bounded to one core period, since the synchronizers give no clock relation
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
# the synchronized fifo crossings have no hold relation
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
# spi port: the request toggle and holding registers cross to core_clk, and read data crosses back, bounded to one core period
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 7.272 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# the synchronized spi crossings have no hold relation
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
