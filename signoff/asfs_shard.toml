# asfs_shard: the hardened shard partition, run whole before the top
include = "signoff/asfs_shard.limits.toml"
design = "designs/asfs_shard.json"

[files]
synth = "build/shard/1_synth.v"
odb = "build/shard/4_place.odb"

[[mode]]
name = "func"
sdc = ["flow/shard/asfs_shard.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shard/asfs_shard.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after global placement"

# port budgets of the shard partition, from the floorplan derivation
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = "time_now*"
modes = ["func"]
input_ns = [0.0, 0.85]

# The reset pins keep their budget in scan shift, where they cross into the
# other clock's reset synchronizers under the one-period bound.
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "gnt_*"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The top's testbench drives this shard in place, so the PLL model joins its build.
[[macro]]
name = "asfs_pll"
model = ["models/asfs_pll.sv"]

# constant and unread pins
[[allow]]
what = "constant_output"
names = ["gnt_aggregate[9]"]
reason = "local aggregate numbers end at A - 1 = 383, so bit 9 of the aggregate field is always 0"

# level synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["init_done"]
reason = "the sweep-done flag enters the ring-domain access checks through a two-flop asfs_sync; synthesis names its flop after the output port it drives"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_handshake.request", "u_access_handshake.acknowledge"]
reason = "four-phase request and acknowledge of the table-access handshake, each through a two-flop asfs_sync"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_access_handshake.u_dst_reset_sync.stage1", "u_access_handshake.u_dst_reset_sync.stage2"]
modes = ["func"]
reason = "the ring side of the table-access handshake watches the core reset through an asfs_reset_sync on ring_clk, which the core reset clears asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset.stage2"]
to = ["u_access_handshake.u_src_reset_sync.stage1", "u_access_handshake.u_src_reset_sync.stage2", "u_register_reset.stage1", "u_register_reset.stage2"]
modes = ["func"]
reason = "the core side of the table-access handshake and the core-domain shard registers take the ring reset through an asfs_reset_sync on clk each, which the ring reset clears asynchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the pin reset synchronizers, so each reset pin clears the other domain's reset synchronizers directly. The tester holds both pins static while the chains shift."

# handshake data
[[crossing]]
scheme = "qualified"
from = ["u_access_handshake.request_data"]
reason = "request word held from the rise of request until the transfer ends, and loaded by the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_access_handshake.ack_data"]
reason = "response word held while acknowledge is high, and loaded by the ring side on the synchronized acknowledge"
