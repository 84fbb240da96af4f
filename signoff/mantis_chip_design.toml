# ----------------------------------------------------------------------------
# mantis_chip_design.toml   Modes, corners, ports and exceptions of the chip
# ----------------------------------------------------------------------------

# Shared by the configurations of the release 1.2 layout and of its start,
# which differ only in the files that they judge

design   = "design.json"
patience = 4

# The tester derives the three scan clocks from one source at fixed offsets
related_clocks = [["scan_clk_a", "scan_clk_b", "scan_clk_c"]]

# The kit's views, with the pads and bond pads: read from a DEF, the layout
# gets no pad views otherwise
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's corners, with the pad cells' Liberty beside the standard cells;
# the ring's corner and filler cells, which the kit times nowhere, have an own
# view without arcs (the kit's placeholder library gives its pads 0.2 ns limits)
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
             "signoff/pad_ring_cells.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
             "signoff/pad_ring_cells.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
             "signoff/pad_ring_cells.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Ports the specification does not budget
# ----------------------------------------------------------------------------

# Board drivers, clocks included
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# Status on scan_out, sampled by the host on the core clock; the chain
# inputs, held still by the board, get the same budget
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 2.0]
load_ff   = 500

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 2.0]

# Tester timing of the chains and of scan_en, a fifth of the shift period
[[timing.port]]
name      = ["scan_in*"]
modes     = ["capture", "shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["capture", "shift"]
output_ns = [0.0, 10.0]
load_ff   = 500

[[timing.port]]
name      = ["scan_en"]
modes     = ["capture", "shift"]
input_ns  = [0.0, 5.0]

# Functional ports driven and strobed by the tester in the scan modes
[[timing.port]]
name      = ["fe_data*", "fe_valid", "fe_erase", "fe_start", "dsp_ready"]
modes     = ["capture", "shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = ["dsp_data*", "dsp_valid", "dsp_tag*"]
modes     = ["capture", "shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

# ----------------------------------------------------------------------------
# Board loads beyond the pads' own limits
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_dsp_data_*.u_pad/pad", "u_pad_dsp_valid.u_pad/pad", "u_pad_dsp_tag_*.u_pad/pad"]
reason = "The 16 mA output pads drive the DSP board's 10 pF traces, which lie above the pad's 2.1 pF Liberty limit but inside its delay tables (to 15 pF)."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# bist_en is asynchronous and has a two-stage synchronizer, but every mode
# holds it by case analysis (0 in func and capture and shift, 1 in mbist), so
# no mode sees it cross; the bench's mbist run raises it at a time unrelated
# to core_clk and checks the march

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_in_fifo.wr_gray", "u_core.u_in_fifo.rd_gray",
          "u_core.u_out_fifo.wr_gray", "u_core.u_out_fifo.rd_gray"]
reason = "Gray pointers of the input and output FIFOs, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.core_accept", "u_core.u_fe_capture.drop_toggle",
          "u_core.core_side_up", "u_core.u_dsp_port.dsp_side_up"]
reason = "Level and toggle flags between the front end, core and DSP sides"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_in_fifo.storage*", "u_core.u_out_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "dsp_rst_n"]
modes  = ["func", "mbist"]
reason = "Pad resets, asserted asynchronously and released through a two-stage synchronizer in every domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "dsp_rst_n"]
modes  = ["capture", "shift"]
reason = "With test_mode set the pad resets bypass the synchronizers; the tester changes them only with the scan clocks stopped"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops, chains and lockup latches are added by the layout, which also moves flops between the three core clock muxes; all three carry core_clk when test_mode is 0"

# Lockup latches where a chain passes from one clock tree to another
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, reset tied off) hold a chain's last bit from one tree through the high phase of its scan clock"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode = "func"
