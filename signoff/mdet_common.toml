# Everything that the three revisions share: modes, ports, macros, scan,
# crossings and the rest. signoff/mdet.toml, mdet_credit.toml and
# mdet_tiebreak.toml include it beside the locked limits.

[[mode]]
name = "func"
sdc = ["constraints/mdet_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_shift.sdc"]

# In the functional mode scan_in reaches only SI pins that the low scan_en
# deselects, so it has only a nominal budget there.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.01]

# The kit's fakeram7_64x256 ships no model and its fakeregfile model has the
# wrong ports, so all three use our own.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before placement and the chains are stitched after it, between scan_in and the test_mode gate on scan_out"

# mailbox, ring to core
# The request is one flop of ring_clk with no logic between it and the
# core's synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request"]
reason = "mailbox request toggle from one ring_clk flop into the two-flop mdet_sync in the core"

[[crossing]]
scheme = "qualified"
from = ["mb_write", "mb_addr", "mb_wdata"]
reason = "request fields held by the ring node while a request is open, used only once the synchronized toggle differs from the acknowledge"

# mailbox, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["mb_ack_toggle"]
reason = "mailbox acknowledge toggle, two-flop mdet_sync in the ring node"

[[crossing]]
scheme = "qualified"
from = ["mb_rdata", "mb_status"]
reason = "answer held by the core until the next request, used only once the synchronized acknowledge matches the request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through mdet_reset_sync in each domain that uses it"

# sym_data[127:113] are ignored bits of the symbol beat (interface
# description, section Symbol beat).
[[allow]]
what = "unread_input"
names = ["sym_data[113]", "sym_data[114]", "sym_data[115]", "sym_data[116]", "sym_data[117]", "sym_data[118]", "sym_data[119]", "sym_data[120]", "sym_data[121]", "sym_data[122]", "sym_data[123]", "sym_data[124]", "sym_data[125]", "sym_data[126]", "sym_data[127]"]
reason = "bits 127:113 of a symbol beat carry nothing by the interface definition"
