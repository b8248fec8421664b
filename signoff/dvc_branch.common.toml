# ===========================================================================
# dvc_branch.common.toml: what both grades' sign-off of the branch share
# ===========================================================================

# Included by dvc_branch.toml (135 MHz, the grade that the layout is built
# for) and dvc_branch_115.toml (115 MHz, the same final databases).

design  = "designs/dvc_branch.json"

[files]
synth = "build/dvc_branch/synth/synth.v"
def   = "build/dvc_branch/layout/final.def"
gds   = "build/dvc_branch/layout/final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/dvc_sram_model.sv"]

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
# TAP and runs on the RTL only. The branch's own twelve runs take
# clear_power_up in place of jtag, which exercises the branch little, so jtag
# stands here.
[[extra_bench]]
top      = "dvc_tb"
files    = ["rtl/common/dvc_clock_buffer.sv", "rtl/common/dvc_clock_mux.sv", "rtl/common/dvc_reset_sync.sv",
            "rtl/top/*.sv", "tb/dvc_tb.sv"]
plusargs = ["+test=jtag", "+test=mbist_fault +sram_fault=0:prev:37:5", "+test=mbist_fault +sram_fault=1:soft:200:63",
            "+test=mbist_fault +sram_fault=2:prev:511:0", "+test=mbist_fault +sram_fault=3:soft:0:33",
            "+test=frames_apart +start_delay2=420", "+test=core_reset +test_reset=2",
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
            "+test=restart_ahead", "+test=restart_power_up", "+test=restart_null"]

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

# Half of the cycle outside the branch, derived from the top's budgets in
# constraints/dvc_branch/interface.sdc.
[[timing.port]]
name       = ["car_*", "rd_*", "sym_*", "cfg_*", "stat_*", "bist_*", "rst_n"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en"]
modes      = ["shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Outside shift the scan ports carry no data, and keep a tenth of the cycle.
[[timing.port]]
name       = ["scan_in*", "scan_out*", "scan_en"]
modes      = ["func", "capture", "mbist"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the clock mux and reset bypass of the branch stand in the top, so the branch has no test-mode logic"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The branch is fed at its TopMetal1 block pins. Each grade's configuration
# gives the workload at its own period.

# ---------------------------------------------------------------------------
# Decks
# ---------------------------------------------------------------------------

# The kit's extra rules are judged too. A release run of more than 10,000
# cells leaves them out, so they are run by 'signoff run --only drc' with an
# output folder of its own (runs/release_1_2.rst gives the verdict).
[decks]
extra_rules = true
