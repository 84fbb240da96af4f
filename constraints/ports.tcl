# ----------------------------------------------------------------------------
# ports.tcl   Board drivers, loads and on-chip variation
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Board drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# DSP port, 10 pF board traces
set dsp_outputs [get_ports {dsp_data[*] dsp_valid dsp_tag[*]}]
set_load 10.0 $dsp_outputs

# Status and scan outputs go to a tester channel on a short trace, kept
# inside the 0.66 pF limit of the 4 mA pad.
set_load 0.5 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
