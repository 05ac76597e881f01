include = "signoff/roc_chip.limits.toml"
design = "design.json"
patience = 4

# the chip after the hot-spot stage; -D stage=eco reads the chip before it
[vars]
stage = "hotspot"

[files]
synth = "build/flow/results/ihp-sg13g2/roc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/roc_chip/$stage/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/roc_chip/$stage/6_final.gds"

# the hot-spot stage adds straps, vias and fill, and moves and routes
# again some clock buffers
[frozen]
start = "build/flow/results/ihp-sg13g2/roc_chip/eco/6_final.odb"
keep = ["ports", "logic", "pins", "outline"]
reason = "the hot-spot stage changes only the supply grid, fill and the places of clock buffers"

# pads need their own Liberty at every corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# scan is stitched after placement on shared pins
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# output pads drive the board's 5 pF, above their own Liberty limit
[[timing.macro_pin]]
name = ["u_pad_out_*/pad"]
reason = "the pad pins of the output link face the 5 pF board load, inside the range of the pads' delay tables"

# chip reset, released through a two-register synchronizer in each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through u_core.u_clk_rst.u_{core,row,col,dl}_rst_sync"

# core to hit domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg.row_port_enable", "u_core.u_cfg.col_port_enable"]
reason = "the port enable is a static level, taken into each hit domain through u_enable_sync"

# hit fifo pointers, Gray-coded
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hit_row.u_fifo.write_gray_q", "u_core.u_hit_row.u_fifo.read_gray_q",
        "u_core.u_hit_col.u_fifo.write_gray_q", "u_core.u_hit_col.u_fifo.read_gray_q"]
reason = "Gray-coded pointers of the 8-entry hit fifo, through u_write_pointer_sync and u_read_pointer_sync"

# hit fifo words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_core.u_hit_row.u_fifo.storage_q", "u_core.u_hit_col.u_fifo.storage_q"]
reason = "a fifo word is read only once the synchronized write pointer has passed it, and is held until then"

# refused count, Gray-coded; its top bit is shared with the binary count
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hit_row.refused_gray_q", "u_core.u_hit_row.refused_q[15]",
        "u_core.u_hit_col.refused_gray_q", "u_core.u_hit_col.refused_q[15]"]
reason = "the refused count crosses as a Gray value through u_refused_sync; synthesis merged its top bit with the binary count's"

# downlink request toggle and the packet it qualifies
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_dl_rx.request_toggle_q"]
reason = "one toggle per packet, taken into the core through u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_dl_rx.packet_write_q", "u_core.u_dl_rx.packet_addr_q", "u_core.u_dl_rx.packet_data_q",
        "u_core.u_dl_rx.packet_bad_q"]
reason = "the packet is held in dl_clk until the next packet ends, and the core takes it on the synchronized request toggle"
