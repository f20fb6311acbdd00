# ============================================================================
# catamaran_enc_1250mhz.func.sdc
# Functional mode constraints of the 1.25 GHz speed grade (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 800 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# test_mode low selects clk at the clock mux and leaves the SRAM enables open.
set_case_analysis 0 [get_ports test_mode]

# The layout flow may set ::sdc_free_scan_en to leave scan_en free, so that
# the shift paths between scan flip-flops are timed at the core clock and get
# hold repair. Sign-off always holds it.
set scan_en_free [expr {[info exists ::sdc_free_scan_en] && $::sdc_free_scan_en}]
if {!$scan_en_free} {
    # scan_en low selects the functional data input of every scan flip-flop
    # and keeps the test enable of every clock gate off.
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical timing view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load  4 [get_ports desc_ready]
set_load 10 [get_ports {hdr_valid hdr_data* hdr_bytes* hdr_kind*}]
set_load 10 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Descriptor interface, west edge
set desc_inputs  [get_ports {desc_valid desc_data*}]
set desc_outputs [get_ports desc_ready]
set_input_delay  {*}$outside -max 320 $desc_inputs
set_input_delay  {*}$outside -min   0 $desc_inputs
set_output_delay {*}$outside -max 320 $desc_outputs
set_output_delay {*}$outside -min   0 $desc_outputs

# Header interface, east edge
set hdr_inputs  [get_ports hdr_ready]
set hdr_outputs [get_ports {hdr_valid hdr_data* hdr_bytes* hdr_kind*}]
set_input_delay  {*}$outside -max 400 $hdr_inputs
set_input_delay  {*}$outside -min   0 $hdr_inputs
set_output_delay {*}$outside -max 400 $hdr_outputs
set_output_delay {*}$outside -min   0 $hdr_outputs

# Scan ports, west and east edges. They carry no traffic in this mode. Their
# delays of 0 keep them constrained, and their paths are cut below once the
# layout flow has put in scan flip-flops, unless scan_en is free.
set scan_ports_in [get_ports scan_in*]
if {$scan_en_free} {
    lappend scan_ports_in {*}[get_ports scan_en]
}
set_input_delay  {*}$outside -max 0 $scan_ports_in
set_input_delay  {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

set scan_flops [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"]
if {!$scan_en_free && [llength $scan_flops]} {
    # scan_en low keeps every scan flip-flop on its functional input, so
    # nothing from scan_in is captured in this mode. Shift mode times it.
    set_false_path -from [get_ports scan_in*]

    # scan_out shows the last flip-flop of each chain, which the tester
    # samples only during shift. Shift mode times it.
    set_false_path -to [get_ports scan_out*]
}

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first stage of the two-flop
# synchronizer. Its delay of 0 at the clock source only gives the path a
# start. The path is bounded to one clock period, so that the internal reset
# still asserts at the second or third edge, and its hold check is removed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
