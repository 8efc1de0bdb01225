# Sign-off settings that the base and the ECO share

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# Scan is added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next; they open only in shift"

[[allow]]
what = "constant_output"
names = ["m_axis_rec_tkeep[0]", "m_axis_rec_tkeep[1]", "m_axis_rec_tkeep[2]", "m_axis_rec_tkeep[3]",
         "m_axis_rec_tkeep[4]", "m_axis_rec_tkeep[5]", "m_axis_rec_tkeep[6]", "m_axis_rec_tkeep[7]",
         "m_axis_rec_tkeep[8]", "m_axis_rec_tkeep[9]", "m_axis_rec_tkeep[10]", "m_axis_rec_tkeep[11]",
         "m_axis_rec_tkeep[12]", "m_axis_rec_tkeep[13]", "m_axis_rec_tkeep[14]", "m_axis_rec_tkeep[15]"]
reason = "every beat carries its first record, so the lower half of tkeep is always set (interface, Record output)"

[[allow]]
what = "constant_output"
names = ["m_axis_rec_tdata[0]", "m_axis_rec_tdata[1]", "m_axis_rec_tdata[2]", "m_axis_rec_tdata[3]",
         "m_axis_rec_tdata[4]", "m_axis_rec_tdata[5]", "m_axis_rec_tdata[6]", "m_axis_rec_tdata[7]",
         "m_axis_rec_tdata[8]", "m_axis_rec_tdata[9]", "m_axis_rec_tdata[10]", "m_axis_rec_tdata[11]",
         "m_axis_rec_tdata[12]", "m_axis_rec_tdata[13]", "m_axis_rec_tdata[14]", "m_axis_rec_tdata[15]",
         "m_axis_rec_tdata[16]", "m_axis_rec_tdata[17]", "m_axis_rec_tdata[18]", "m_axis_rec_tdata[19]",
         "m_axis_rec_tdata[20]", "m_axis_rec_tdata[21]", "m_axis_rec_tdata[22]", "m_axis_rec_tdata[23]",
         "m_axis_rec_tdata[24]", "m_axis_rec_tdata[25]", "m_axis_rec_tdata[26]", "m_axis_rec_tdata[27]",
         "m_axis_rec_tdata[28]", "m_axis_rec_tdata[128]", "m_axis_rec_tdata[129]", "m_axis_rec_tdata[130]",
         "m_axis_rec_tdata[131]", "m_axis_rec_tdata[132]", "m_axis_rec_tdata[133]", "m_axis_rec_tdata[134]",
         "m_axis_rec_tdata[135]", "m_axis_rec_tdata[136]", "m_axis_rec_tdata[137]", "m_axis_rec_tdata[138]",
         "m_axis_rec_tdata[139]", "m_axis_rec_tdata[140]", "m_axis_rec_tdata[141]", "m_axis_rec_tdata[142]",
         "m_axis_rec_tdata[143]", "m_axis_rec_tdata[144]", "m_axis_rec_tdata[145]", "m_axis_rec_tdata[146]",
         "m_axis_rec_tdata[147]", "m_axis_rec_tdata[148]", "m_axis_rec_tdata[149]", "m_axis_rec_tdata[150]",
         "m_axis_rec_tdata[151]", "m_axis_rec_tdata[152]", "m_axis_rec_tdata[153]", "m_axis_rec_tdata[154]",
         "m_axis_rec_tdata[155]", "m_axis_rec_tdata[156]"]
reason = "bits 28:0 of every record are 0 in every record type (interface, Records), so the output register leaves them out"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2"]
reason = "the core reset is asserted at once and released through two clk stages"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_reset_sync_ring.stage1", "u_reset_sync_ring.stage2"]
reason = "the ring reset is asserted at once and released through two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_toggle", "u_ring.status_seen", "u_ring.settle[2]",
        "u_config_sync.commit_taken", "u_config_sync.reload_request", "u_config_sync.status_toggle"]
reason = "single-bit toggles and levels of the register handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_enable", "u_ring.held_x0", "u_ring.held_y0", "u_ring.held_width", "u_ring.held_height"]
to = ["u_config_sync.pending_enable", "u_config_sync.pending_x0", "u_config_sync.pending_y0",
      "u_config_sync.pending_width", "u_config_sync.pending_height"]
reason = "the held set changes only on a commit launch, which waits for the core to acknowledge the toggle before it, and has no reset but the enable, a single bit; the core copies it when the synchronized commit toggle changes after the core's reset has settled"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_frames", "u_config_sync.status_overflow", "u_config_sync.status_short"]
to = ["u_ring.frames_sent", "u_ring.overflow_last", "u_ring.short_last"]
reason = "the status words change only on a send, which waits for the ring to acknowledge the toggle before it, and have no reset; the ring copies them when the synchronized status toggle changes"

# Outline at RTL freeze
# The die that the specification derives (section "Floorplan"), and the utilization that it aims at.
[[goal]]
figure = "die_width_um"
min = 4882.0
max = 4882.2

[[goal]]
figure = "die_height_um"
min = 1394.7
max = 1394.9

[[goal]]
figure = "utilisation_pct"
min = 60.5
max = 63.5
