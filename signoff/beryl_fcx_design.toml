# MODES
[[mode]]
name = "gfc32"
sdc = ["constraints/gfc32.sdc"]

[[mode]]
name = "gfc16"
sdc = ["constraints/gfc16.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, the test enables of the inferred clock gates join scan_en there, and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rg_addr[0]", "rg_addr[1]"]
reason = "the register port addresses 32-bit words, so the two byte-address bits are never read"

# CROSSINGS
# Scan outputs
# Listed first, so that the chain ends take this entry before that of their data.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["gfc32", "gfc16"]
reason = "the last flop of each chain drives its scan_out, which is read only in shift, where every chain runs on scan_clk"

# Clock cuts
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ck_sel"]
to = ["u_clocking.u_cut_a.u_cell", "u_clocking.u_cut_b.u_cell"]
reason = "a core reset holds the clock of the mux side that ck_sel does not name low ahead of its gate, asynchronously, so the gate's latch opens and takes the cleared select even where that PLL stopped high"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fc_rst_n", "line_rst_n", "reg_rst_n"]
reason = "outside pins, asserted asynchronously and released through reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_clocking.u_release_fc.released", "u_clocking.u_release_line.released", "u_clocking.u_release_reg.released"]
reason = "a port domain leaves reset through its own reset_sync only after the core-clock twin of its crossing has, so it never sees stale pointers"

# Core clock select
[[crossing]]
scheme = "synchroniser"
from = ["ck_sel"]
gated_by = ["u_clocking.select_a", "u_clocking.select_b"]
reason = "outside pin, taken into the core mux by two-flop select synchronisers; each side's first stage also takes the other side's select, which holds it off until that side has stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.select_a", "u_clocking.select_b"]
gated_by = ["ck_sel"]
reason = "the selects of the glitch-free mux are cross-coupled through the other side's two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ck_sel"]
to = ["u_clocking.select_a", "u_clocking.select_a_meta", "u_clocking.select_b", "u_clocking.select_b_meta"]
reason = "a core reset clears the side that ck_sel does not name, asynchronously, so ck_sel takes part in the clear of the select flops"

# FIFO pointers and single-bit signals
[[crossing]]
scheme = "synchroniser"
from = [
    "u_client_rx0.u_pointers.read_gray", "u_client_rx0.u_pointers.write_gray",
    "u_client_rx1.u_pointers.read_gray", "u_client_rx1.u_pointers.write_gray",
    "u_client_tx0.u_answer_pointers.read_gray", "u_client_tx0.u_answer_pointers.write_gray",
    "u_client_tx0.u_forward_pointers.read_gray", "u_client_tx0.u_forward_pointers.write_gray",
    "u_client_tx1.u_answer_pointers.read_gray", "u_client_tx1.u_answer_pointers.write_gray",
    "u_client_tx1.u_forward_pointers.read_gray", "u_client_tx1.u_forward_pointers.write_gray",
    "u_line_rx.u_pointers0.read_gray", "u_line_rx.u_pointers0.write_gray",
    "u_line_rx.u_pointers1.read_gray", "u_line_rx.u_pointers1.write_gray",
    "u_line_tx.u_pointers.read_gray", "u_line_tx.u_pointers.write_gray",
]
reason = "Gray-coded FIFO pointers, registered in their own domain and taken through sync_2ff"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_client_tx0.grant_fc", "u_client_tx0.link_allowed", "u_client_tx0.link_up", "u_client_tx0.rrdy_toggle",
    "u_client_tx0.sent_toggle", "u_client_tx1.grant_fc", "u_client_tx1.link_allowed", "u_client_tx1.link_up",
    "u_client_tx1.rrdy_toggle", "u_client_tx1.sent_toggle", "u_iu_decode.hold_req", "u_pending.queue_room",
]
reason = "registered levels and toggles of the client transmit side, each taken through sync_2ff and held for longer than two cycles of the slower clock"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
to = ["u_reg_port.u_request_sync.stage", "u_reg_port.u_acknowledge_sync.stage"]
reason = "four-phase request and acknowledge of the register port, each taken through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_address", "u_reg_port.held_wdata", "u_reg_port.held_write"]
reason = "held on reg_clk from the request until its acknowledge, and read in the core only once the synchronised request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_held"]
reason = "held in the core from the read until the request falls, and taken on reg_clk only once the synchronised acknowledge has risen"

# FIFO storage
[[crossing]]
scheme = "qualified"
from = [
    "u_client_rx0.storage", "u_client_rx1.storage", "u_client_tx0.answer_storage", "u_client_tx0.forward_storage",
    "u_client_tx1.answer_storage", "u_client_tx1.forward_storage", "u_line_rx.storage0", "u_line_rx.storage1",
    "u_line_tx.storage",
]
reason = "FIFO words, written before the Gray write pointer passes them and read only where the synchronised pointer shows them"

# Static settings
[[crossing]]
scheme = "static"
from = ["u_reg_port.cfg_tx_credit0", "u_reg_port.cfg_tx_credit1"]
to = ["u_client_tx0.credit", "u_client_tx1.credit"]
reason = "TX_CREDIT is loaded on fc_clk only when a link comes up, and is written while the link is down"
