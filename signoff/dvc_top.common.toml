# ===========================================================================
# dvc_top.common.toml: what both grades' sign-off of the top share
# ===========================================================================

# Included by dvc_top.toml (135 MHz, the grade that the layout is built for)
# and dvc_top_115.toml (115 MHz, the same final databases).

design  = "designs/dvc_top.json"

# The tester drives the five scan clocks with fixed edges, staggered by 4 ns
# in shift and together in capture.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "scan_clk4"]]

# The whole die holds about 84,000 cells with the branches, so every tool's
# time-out is stretched.
patience = 3

[files]
synth = "build/dvc_top/synth/synth.v"
def   = "build/dvc_top/layout/final.def"
gds   = "build/dvc_top/layout/final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dvc_sram_model.sv"]

# The branch's [[macro]] stands in each grade's configuration, with the
# branch's sign-off run of that grade.

# ---------------------------------------------------------------------------
# Bench runs with a faulty SRAM
# ---------------------------------------------------------------------------

# The design's twelve runs are the most that one bench may list, so further
# runs stand here: BIST with a stuck bit in each branch, which the bench's
# own SRAM model plants, and frames_apart with the joining branch 2 so late
# that it reports its first symbol while the others' copy is being read.
# core_reset with test_reset=2 makes its third core reset in test mode, a
# pulse between two clock edges that bypasses the synchronizer. The runs from
# gain_order on show the faults mended in releases 1.5 and 1.6 on the
# netlists. gain_skip, skid_start and forward_alone catch mutants of the
# branch, and hold_wrap_even one of the alignment control, that the other
# runs let pass.
# idle_inside has idle cycles between the carriers of a symbol.
# jtag_status_skew is left out, because its skew model forces nets inside the
# TAP and runs on the RTL only.
[[extra_bench]]
top      = "dvc_tb"
files    = ["tb/dvc_tb.sv"]
plusargs = ["+test=mbist_fault +sram_fault=0:prev:37:5", "+test=mbist_fault +sram_fault=1:soft:200:63",
            "+test=mbist_fault +sram_fault=2:prev:511:0", "+test=mbist_fault +sram_fault=3:soft:0:33",
            "+test=frames_apart +start_delay2=420", "+test=core_reset +test_reset=2",
            "+test=join_same_cycle", "+test=join_next_frame", "+test=join_lead", "+test=join_lag0",
            "+test=join_lag1", "+test=join_lag2", "+test=join_frame_end", "+test=join_at_null",
            "+test=join_timeout", "+test=join_after_reset", "+test=join_stalled", "+test=join_empty_read",
            "+test=timeout_reset", "+test=timeout_zero",
            "+test=gain_order", "+test=gain_wait", "+test=timeout_disable", "+test=short_frame",
            "+test=stall_frame", "+test=clear_power_up +sram_fill=7", "+test=clear_power_up_prev +sram_fill=11",
            "+test=clear_overtaken +sram_fill=13", "+test=clear_reset_soft", "+test=clear_reset_prev",
            "+test=forward_queued", "+test=jtag_update_stopped", "+test=jtag_update_slow",
            "+test=jtag_update_reset +tck_mhz=19", "+test=jtag_update_reset +tck_mhz=9",
            "+test=jtag_update_reset +tck_mhz=3.7",
            "+test=jtag_core_reset", "+test=jtag_core_reset_sweep",
            "+test=jtag_core_reset_sweep +tck_run +tck_mhz=1", "+test=jtag_core_reset_orders",
            "+test=forward_tag", "+test=clear_reset_ahead", "+test=clear_power_up_ahead +sram_fill=17",
            "+test=empty_frame", "+test=hold_frame", "+test=join_stopped_two",
            "+test=hold_wrap", "+test=empty_wrap", "+test=gain_skip", "+test=skid_start", "+test=idle_inside +car_idle_percent=25",
            "+test=hold_wrap_even", "+test=forward_alone",
            "+test=restart_ahead", "+test=restart_power_up", "+test=restart_null",
            "+test=hold_rejoin"]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

[timing]
max_fanout  = 8
max_slew_ns = 1.0

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# In test mode the functional ports keep the shares of operation, against the
# scan clock of their group.
[[timing.port]]
name       = ["car*", "soft_*"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["s_axi_*", "irq"]
modes      = ["shift", "capture"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Outside shift the scan ports carry no data, and keep a tenth of the cycle.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en"]
modes      = ["func", "capture", "mbist"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

# trst_n is released against tck like the other JTAG inputs.
[[timing.port]]
name     = ["trst_n"]
input_ns = [0.0, 18.0]

# In test mode axi_clk_out forwards the top group's scan clock.
[[timing.clock]]
name           = ["axi_clk_out"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR, never EXOKAY or DECERR"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the slave decodes word addresses, addr[11:2]"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "protection types are ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
          "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
          "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
          "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register field lies above bit 8"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "u_branch*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, and the top segments end at the branch scan inputs, which the RTL ties low"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["func", "mbist"]
reason = "asynchronous assertion, release through two-stage synchronizers in clk and aclk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "s_axi_aresetn"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that scan patterns control the resets directly"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_mbist_control.u_request_reset_sync.stage1_q", "u_mbist_control.u_request_reset_sync.stage2_q"]
modes  = ["func", "mbist"]
reason = "trst_n, in an OR with the core reset, resets the BIST controller's record of the TAP's request asynchronously and is released through a two-stage synchronizer in clk"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the synchronizer of the BIST request record's reset, so that scan patterns control that reset directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.mbist_start_q"]
to     = ["u_mbist_control.u_jtag_start_sync.stage1_q"]
reason = "BIST start request from the TAP into clk, a level held until its acknowledge returns, taken once through the BIST controller's taken flag after the synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_control.jtag_taken_q"]
to     = ["u_jtag_tap.u_start_acknowledge_sync.stage1_q"]
reason = "acknowledge of the BIST start request into tck, the BIST controller's taken flag, which clears the request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_control.jtag_status_request"]
to     = ["u_jtag_tap.u_status_request_sync.stage1_q"]
reason = "request of the BIST status handshake into tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_jtag_tap.u_status_request_sync.stage2_q"]
to     = ["u_mbist_control.u_status_acknowledge_sync.stage1_q"]
reason = "acknowledge of the BIST status handshake into clk"

[[crossing]]
scheme = "other"
from   = ["u_clock_reset.u_core_reset_sync.stage2_q"]
to     = ["u_jtag_tap.mbist_start_q", "u_jtag_tap.u_start_acknowledge_sync.stage1_q",
          "u_jtag_tap.u_start_acknowledge_sync.stage2_q"]
modes  = ["func", "mbist"]
reason = "the core reset clears the TAP's BIST request and its acknowledge synchronizer only together with trst_n; its release reaches them while trst_n still holds the TAP in Test-Logic-Reset and the acknowledge is low, so each keeps its reset value through the release, which is bounded as a crossing in constraints/dvc_top/interface.sdc"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist_control.jtag_status"]
to     = ["u_jtag_tap.status_q"]
reason = "BIST status for MBIST_STATUS, held by the controller from its request until the acknowledge returns and loaded by the TAP only after two tck edges of the synchronized request"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Six taps a rail on TopMetal2 feed the top, at W/6, W/2 and 5W/6 of each
# long edge. Their places come from the top floorplan through
# signoff/dvc_top.sources.toml, which must equal the one built with it.
# Each grade's configuration gives the workload at its own period.

[[rebuilt]]
committed = "signoff/dvc_top.sources.toml"
built     = "build/dvc_top/layout/power_sources.toml"

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules are judged too. A release run of more than 10,000
# cells leaves them out, so they are run by 'signoff run --only drc' with an
# output folder of its own (runs/release_1_2.rst gives the verdict).
[decks]
extra_rules = true
