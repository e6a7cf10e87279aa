# -----------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of sapodilla_aqm (ps, fF)
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_period  1176
set hclk_period 2500

set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) eq "FF"} {
    set corner_role fast
}

proc registers_of {clock patterns} {
    set found {}
    foreach cell [all_registers -cells -clock [get_clocks $clock]] {
        foreach pattern $patterns {
            if {[string match $pattern [get_full_name $cell]]} {
                lappend found $cell
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register of $clock matches $patterns"
    }
    return $found
}

proc port_budget {direction clock delay ports} {
    set_${direction}_delay {*}$clock -max $delay $ports
    set_${direction}_delay {*}$clock -min 0 $ports
}

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {clk hclk}]

# =============================================================================
# Mode
# =============================================================================
# The layout flow sets SCAN_PORTS_FREE and times both ports as data, so that
# their nets are buffered and the shift paths get hold repair.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
    # Functional mode holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode uses the reset synchronizers and the clock gate enables.
    set_case_analysis 0 [get_ports test_mode]
}

# =============================================================================
# Drive, load and transition
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_max_transition 100 [current_design]
set_max_transition -clock_path 75 [get_clocks {clk hclk}]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# Launch and capture clocks may differ by another 3% at the fast corner.
if {$corner_role eq "fast"} {
    set_timing_derate -early -clock 0.92
    set_timing_derate -late  -clock 1.08
}

# The SRAMs have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# =============================================================================
# Core clock interfaces
# =============================================================================
set core_clock [at_mean_arrival clk]

# events and verdicts
port_budget input  $core_clock 530 [get_ports {evt_valid evt_data[*] vrd_ready}]
port_budget output $core_clock 530 [get_ports {evt_ready vrd_valid vrd_data[*]}]

# context memory
port_budget input  $core_clock 640 [get_ports {cm_req_ready cm_rsp_valid cm_rsp_queue[*] cm_rsp_data[*]}]
port_budget output $core_clock 640 [get_ports {cm_req_valid cm_req_write cm_req_queue[*] cm_req_data[*] cm_rsp_ready}]

# time base
port_budget input  $core_clock 470 [get_ports {time_ns[*]}]

# scan chains 0 to 6 and the test controls
port_budget input  $core_clock [expr {0.2 * $clk_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
port_budget output $core_clock [expr {0.2 * $clk_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# =============================================================================
# Fabric clock interfaces
# =============================================================================
set fabric_clock [at_mean_arrival hclk]

# AHB-Lite slave
port_budget input  $fabric_clock 1250 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
# The fabric releases hresetn on an hclk edge, and the address-phase flops
# take the port directly so that the first edge after release can start a
# transfer. Its release is timed like the other AHB-Lite inputs.
port_budget input  $fabric_clock 1250 [get_ports hresetn]
port_budget output $fabric_clock 1250 [get_ports {hreadyout hresp hrdata[*]}]

# scan chain 7 and the test controls
port_budget input  $fabric_clock [expr {0.2 * $hclk_period}] [get_ports {scan_in[7]}]
port_budget output $fabric_clock [expr {0.2 * $hclk_period}] [get_ports {scan_out[7]}]
set_input_delay {*}$fabric_clock -max [expr {0.2 * $hclk_period}] -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_clock -min 0 -add_delay [get_ports {scan_en test_mode}]

# =============================================================================
# Resets
# =============================================================================
# rst_n is asynchronous. Assertion clears its reset synchronizer at once and
# release is retimed by it, so the port keeps a bound of one core period and
# no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset port has no hold relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# Crossings between clk and hclk
# =============================================================================
set core_sync_first   [registers_of clk  {*stage1_q*}]
set fabric_sync_first [registers_of hclk {*stage1_q*}]
set fabric_request    [registers_of hclk {*request_write* *request_address* *request_wdata*}]
set core_response     [registers_of clk  {*response_rdata* *response_error*}]

# The request level reaches the core only through its two-flop synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $core_sync_first
# A synchronizer first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks hclk] -to $core_sync_first

# The acknowledge level and core_ready reach the fabric only through synchronizers.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_sync_first
# A synchronizer first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to $fabric_sync_first

# The fabric holds the request word stable from before the request level rises
# until the acknowledge returns, so the core samples it two edges late at least.
set_max_delay $clk_period -ignore_clock_latency -from $fabric_request -to [get_clocks clk]
# The request word is stable whenever the core samples it.
set_false_path -hold -from $fabric_request -to [get_clocks clk]

# The core holds the response word stable from before the acknowledge level
# rises until the request falls, so the fabric samples it two edges late at least.
set_max_delay $clk_period -ignore_clock_latency -from $core_response -to [get_clocks hclk]
# The response word is stable whenever the fabric samples it.
set_false_path -hold -from $core_response -to [get_clocks hclk]

# =============================================================================
# Layout flow
# =============================================================================
# scan_en and test_mode are static in every mode. With SCAN_PORTS_FREE the
# flow times them against clk alone, and their paths to hclk registers and to
# outputs exist only between modes.
if {[info exists ::env(SCAN_PORTS_FREE)]} {
    # Test ports launched on hclk are a second view of the same static level.
    set_false_path -from [get_clocks hclk] -through [get_ports {scan_en test_mode}]
    # A static test port never changes while an hclk register samples it.
    set_false_path -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
    # A static test port never changes while an output is sampled.
    set_false_path -from [get_ports {scan_en test_mode}] -to [all_outputs]
    # hresetn reaches hreadyout and hresp only through the test-mode reset
    # bypass of aqm_reset_sync (reset_n follows hresetn while test_mode is
    # high), whose modes run at 10 ns. With test_mode low, reset_n comes from
    # the synchronizer's second flop, and the sign-off's func mode holds
    # test_mode at 0.
    set_false_path -from [get_ports hresetn] -to [get_ports {hreadyout hresp}]
}
