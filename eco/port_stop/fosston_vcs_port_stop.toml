# Release 1.2: the PORT_STOP register, added by a functional ECO on release 1.1's final database
include = "signoff/fosston_vcs.limits.toml"
design = "build/fosston_vcs_port_stop/design.json"
# The whole run shares the machine with its own checks, so the register search of rtl needs
# more than its standard time
patience = 2

[files]
synth = "build/fosston_vcs_port_stop/synth/1_synth.v"
odb = "build/fosston_vcs_port_stop/7_final.odb"
gds = "build/fosston_vcs_port_stop/7_final.gds"

# The ECO adds cells only. Start cells keep their places, and the block keeps its ports, pins,
# pin order and outline.
[frozen]
start = "build/fosston_vcs/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the final database that release 1.1 signed off"

# The estimate is 103 cells: the 87 of the mapped logic (specification, section Release 1.2: port
# stop ECO) and at most one hold buffer for each of the 16 stop flops, whose scan hops join two
# flops with no cell between them. The bound is twice that.
[[goal]]
figure = "cells_added"
max = 206

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains are stitched after placement"

# Registers that synthesis removes on logic grounds
[[retimed]]
registers = ["u_flow_sched.stage4_mask_q[63]"]
reason = "the bit is loaded only with 1 and has no reset, so synthesis ties it to 1"

[[retimed]]
registers = ["fifo_wr_free[0]", "fifo_wr_free[1]"]
reason = "the receiver compares the free count with 4 only, so the two low bits have no reader after logic mapping and are removed"

# Clock-domain crossings, as the specification's Clocks and Resets sections give them
[[crossing]]
scheme = "synchroniser"
from = ["core_ack", "core_ready", "drop_count_gray", "u_credit_out.u_credit_fifo.rd_bin_q[4]", "u_credit_out.u_credit_fifo.rd_gray_q", "u_credit_out.u_credit_fifo.u_sync_wr_gray.d", "u_status_fifo.fetch_bin_q[6]", "u_status_fifo.fetch_gray_q", "u_status_fifo.u_sync_wr_gray.d"]
reason = "FIFO Gray pointers, the Gray-coded drop count and the reset handshake levels, each through a two-stage synchronizer; synthesis merged each pointer's Gray MSB with the binary MSB (rd_bin_q[4], fetch_bin_q[6])"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_reset_fab.u_reset_sync.stage1_q"]
reason = "asynchronous reset pin into the two-stage reset synchronizer of clk_fab"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.u_reset_sync.stage1_q"]
reason = "asynchronous reset pin into the two-stage reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from = ["core_request", "fab_ack", "fab_request"]
reason = "reset handshake requests and acknowledge between the domains, each through a two-stage synchronizer into the other domain's reset"

[[crossing]]
scheme = "qualified"
from = ["u_credit_out.u_credit_fifo.storage"]
to = ["crd_data"]
reason = "credit FIFO words written on clk_core and read on clk_fab only once the synchronized write pointer shows them"

# Reserved link bits, as the interface specification's Status link and Credit link sections give them
[[allow]]
what = "constant_output"
names = ["crd_data[48]", "crd_data[49]", "crd_data[50]", "crd_data[51]", "crd_data[52]", "crd_data[53]", "crd_data[54]", "crd_data[55]", "crd_data[56]", "crd_data[57]", "crd_data[58]", "crd_data[59]", "crd_data[60]", "crd_data[61]"]
reason = "credit-link bits [61:48] are 0 in both message types (credit and read response)"

[[allow]]
what = "unread_input"
names = ["stat_data[62]", "stat_data[63]"]
reason = "status-link bits [63:62] are reserved and ignored; the FIFO entry tag takes their place"

# Committed hand-off views of release 1.2, held equal to the ones each whole run rebuilds
[[rebuilt]]
committed = "views/port_stop/fosston_vcs.lef"
built = "build/fosston_vcs_port_stop/views/fosston_vcs.lef"

[[rebuilt]]
committed = "views/port_stop/fosston_vcs_ss.lib"
built = "build/fosston_vcs_port_stop/views/fosston_vcs_ss.lib"

[[rebuilt]]
committed = "views/port_stop/fosston_vcs_ff.lib"
built = "build/fosston_vcs_port_stop/views/fosston_vcs_ff.lib"
