# FCE sign-off settings shared by the releases, their ECOs and the 133 MHz grade
# Memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "The core reset asserts at once and is released through u_core_reset on core_clk and through each lane's u_reset_sync on its stb_clk."

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "The fab reset asserts at once and is released through u_fab_reset on fab_clk."

# Lanes into core
[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.u_fifo.u_write_pointer_sync.data_in"]
reason = "Gray write pointer, so at most one bit changes between core_clk samples."

[[crossing]]
scheme = "qualified"
from = ["u_receiver*.u_fifo.storage*"]
reason = "The core reads a FIFO word only when the synchronized write pointer shows its entry full, and the entry is not written again until the read pointer has passed it."

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.u_reset_sync.second_stage"]
reason = "The lane's out-of-reset level changes only at reset entry and release."

[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.overflow_sticky"]
reason = "The overflow flag is sticky until the next core reset, so the core sees a level."

# Core into lanes
[[crossing]]
scheme = "synchroniser"
from = ["u_receiver*.u_fifo.read_gray"]
reason = "Gray read pointer, so at most one bit changes between stb_clk samples."

# AHB handshake
[[crossing]]
scheme = "synchroniser"
from = ["ahb_request"]
reason = "Four-phase request that stays high until the acknowledge returns."

[[crossing]]
scheme = "qualified"
from = ["held_address", "held_write", "held_data"]
reason = "Address, write flag and write data are loaded before the request rises and held until the acknowledge falls, so the core uses them only after the synchronized request."

[[crossing]]
scheme = "synchroniser"
from = ["bridge_acknowledge"]
reason = "Four-phase acknowledge that stays high until the request falls."

[[crossing]]
scheme = "qualified"
from = ["bridge_read_data", "bridge_read_error"]
reason = "The answer is loaded before the acknowledge rises and held while it is high, so the slave takes it only after the synchronized acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["core_running"]
reason = "The core's out-of-reset level changes only at reset entry and release."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops, chains and lockup latches are inserted in layout, and functional operation holds scan_en and test_mode low."

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "Lockup latches hold scan data for half a cycle where a chain passes from one clock tree to another."

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "Only HTRANS[1] separates a transfer (NONSEQ, SEQ) from IDLE and BUSY, and the slave treats SEQ like NONSEQ."

# Coverage
[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "The five transfer states use five of the eight codes of state_t, and every arm loads a named state, so the recovery arm for the three unused codes has no input that reaches it."

[[coverage.exclude]]
module = "register_bridge"
text = ["default: begin"]
reason = "The three access states use three of the four codes of state_t, and every arm loads a named state, so the recovery arm for the unused code has no input that reaches it."

# Lane capture registers
[[timing.offset]]
name = ["u_receiver*.capture_*"]
reason = "Each lane's capture registers sit on a short local strobe tree, about 0.5 ns from the pin, so that the lane word is taken inside its window at the pins. In scan shift the same registers see the test clock about 1.8 ns ahead of the core tree's mean, by design."

# Decks
# The kit's extra DRC rules are left out, as a release run of a block over 10,000 cells leaves
# them out: on this strip two of their six tiles were still running 2 h 15 min into the deck
# (record 13_eco_signoff), after the front-end, well and back-end decks, which run in full here,
# had ended.
[decks]
extra_rules = false
