# SERPA-SCH, second revision: B's DFI bus on the east edge, by ECO on the base
include = ["signoff/serpa_sch_eco.limits.toml", "signoff/serpa_sch.limits.toml"]
name = "serpa_sch-eco"
design = "design.json"
patience = 4

# The netlist is proved against the base's final netlist, since the ECO
# changes no logic.
[files]
synth = "build/serpa_sch/6_final.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM views: the kit's Liberty and LEF, our own simulation models
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches eight chains after global placement"

# both resets are asserted from outside at any time
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each synchronized in its own domain before use"


# The DFI phases that carry no command half stay deselected, and the top
# row bit has no use on phase 0 (see the DFI command encoding in the
# interface specification).
[[allow]]
what = "constant_output"
names = ["dfi_a_address_p0[13]", "dfi_a_address_p2", "dfi_a_address_p3", "dfi_a_cs_p1", "dfi_a_cs_p2", "dfi_a_cs_p3",
  "dfi_b_address_p0[13]", "dfi_b_address_p2", "dfi_b_address_p3", "dfi_b_cs_p1", "dfi_b_cs_p2", "dfi_b_cs_p3"]
reason = "two-cycle DDR5 commands start on phase 0 and end on phase 1, so phases 2 and 3 and the chip selects of phases 1 to 3 never change"

# lockup latch where a chain passes from ring_clk flops to clk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the stitching stage puts a DLLx1 lockup latch between the ring_clk and clk parts of a chain"

# register handshake between the ring node and the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_request", "u_regs.access_acknowledge", "u_regs.core_ready"]
reason = "four-phase request and acknowledge levels and the core's ready level, each into a two-flop synchronizer"

# the ring's internal reset, seen by the core
[[crossing]]
scheme = "reset"
from = ["u_ring_reset.second"]
reason = "the ring's synchronized reset enters a two-flop synchronizer in the core domain"

# access fields, held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_ring.access_address", "u_ring.access_write", "u_ring.access_write_data"]
to = ["u_regs.address", "u_regs.write", "u_regs.write_data"]
reason = "held from before the request rises until the acknowledge returns; the core takes them on the synchronized request"

# response fields, held from one access to the next
[[crossing]]
scheme = "qualified"
from = ["u_regs.access_read_data", "u_regs.access_no_register"]
to = ["u_ring.response_data", "u_ring.response_status"]
reason = "not reset and loaded only by an access, so they hold through a core reset until the next access, which the ring asks for only after it has seen the acknowledge low; the ring takes them on the synchronized acknowledge"

# the routed base as the ECO found it
[frozen]
start = "build/serpa_sch/6_final.odb"
keep = ["ports", "clock_tree", "logic", "outline"]

# At most 3% of the base's instances may be added, resized or moved: 3,585
# of the 119,500 of run r14 (taps included, fill left out). The project's
# own count (make check-eco-changes) takes 3% of the base's exact count.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 3585

[power]
workload = "test=workload,seed=1"
