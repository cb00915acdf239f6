# Bettong-FEC clocks and interfaces

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]

# SerDes clocks
foreach lane {0 1 2 3} {
    create_clock -name rx${lane}_clk -period $rx_period [get_ports rx${lane}_clk]
    set_clock_uncertainty -setup 100 [get_clocks rx${lane}_clk]
    set_clock_uncertainty -hold 5 [get_clocks rx${lane}_clk]
}

# Drivers, loads and transition
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its delays are derated by 10% each way instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Port groups
set desc_inputs [get_ports {desc_valid desc_lane* desc_onu_id* desc_start* desc_codewords* desc_last_length* desc_seed*}]
set desc_outputs [get_ports desc_ready*]
set lane_outputs [get_ports {out* hdr*}]
set cfg_inputs [get_ports {cfg_in_valid cfg_in_data* cfg_in_first cfg_in_last cfg_out_ready}]
set cfg_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data* cfg_out_first cfg_out_last}]
set bus_inputs [get_ports bus_in_*]
set bus_outputs [get_ports bus_out_*]
set core_inputs [concat $desc_inputs $cfg_inputs $bus_inputs]
set core_outputs [concat $desc_outputs $lane_outputs $cfg_outputs $bus_outputs]

# Scan chains
# Chains 0 to 11 shift on core_clk and chain 12 + n on rx<n>_clk. The scan
# ports have no budget from outside, so they get a fifth of their clock's period.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 12} {
        set clock $core
        set budget [expr {$core_period / 5}]
    } else {
        set clock [at_mean_arrival rx[expr {$chain - 12}]_clk]
        set budget [expr {$rx_period / 5}]
    }
    set_input_delay {*}$clock -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clock -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Clock-domain crossings
set crossing_bound [expr {min($core_period, $rx_period)}]
foreach lane {0 1 2 3} {
    # FIFO entries, the Gray write pointer and the lane's synchronized reset
    # reach core_clk through sync_2ff and reset_sync. Bound them to the shorter
    # period so that an entry settles before its pointer is seen, and drop hold
    # because the clocks are asynchronous.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks rx${lane}_clk] -to [get_clocks core_clk]

    # The read side's reset state returns to rx_clk through sync_2ff. Bound it
    # like the forward crossing and drop hold for the same reason.
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${lane}_clk]
}

# Asynchronous resets
# Each reset port is asserted asynchronously and released through reset_sync,
# so it has no clock of its own. Bound it to the shorter period to keep the
# assertion prompt, and drop hold because the release is synchronized inside.
foreach port {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n} {
    set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports $port]
    set_false_path -hold -from [get_ports $port]
}
