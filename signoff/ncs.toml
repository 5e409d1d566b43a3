include = "signoff/ncs.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/ncs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ncs/wire/6_final.odb"
gds = "build/flow/results/asap7/ncs/wire/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit ships no model with these ports
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

# register port
# Registers are decoded by word address, and no writable field lies in
# byte 1 or in bits 15 to 3 and 31 to 28 (fields not listed ignore writes).
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb[1]",
         "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]",
         "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]",
         "s_axil_wdata[15]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "byte offsets inside a 32-bit register and write data bits that no register field takes"

# Only OKAY (2'b00) and SLVERR (2'b10) are given.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the low response bit is 0 in both responses that the register port gives"

# input stream
[[allow]]
what = "unread_input"
names = ["s_axis_tkeep[0]", "s_axis_tkeep[1]", "s_axis_tkeep[2]", "s_axis_tkeep[3]", "s_axis_tkeep[4]", "s_axis_tkeep[5]", "s_axis_tkeep[6]"]
reason = "the last body beat's length is counted in whole 32-bit words from the top set bit of tkeep, and its first word is always valid"

# recoded pointers and counters
# Synthesis renames or recodes these small counters and pointers (the
# queues' write pointers become anonymous registers) and merges the side
# writer's partial-word bus. The register comparison paired them on some
# databases and not on others of the same logic.
[[retimed]]
registers = ["data_read_address", "side_read_address", "g_lane*.u_lane.split_emit_rank", "g_lane*.u_lane.split_keep_rank",
             "g_lane*.u_lane.window_busy", "g_lane*.u_lane.window_write", "g_lane*.u_lane.g_decoder.u_requests.write_pointer",
             "u_compactor.split_emit_rank", "u_compactor.split_keep_rank", "u_compactor.u_words.read_pointer",
             "u_compactor.window_busy", "u_compactor.window_write", "u_ingest.g_queue*.u_descriptors.read_pointer",
             "u_packer.issue_final", "u_side_writer.partial_bus", "u_side_writer.stream*.end_queue.count"]
reason = "synthesis recodes these counters and pointers, and merges the partial-word bus"

# the dense-null run must hold the same rate as the workload
[[goal]]
figure = "bench_dense_beats_per_cycle"
min = 1.0

# the short-block stripe of the design review (DR-14) is held to the same rate
[[goal]]
figure = "bench_short_blocks_beats_per_cycle"
min = 1.0

# a level of empty lists with random nulls is held to the same rate
[[goal]]
figure = "bench_empty_lists_beats_per_cycle"
min = 1.0

[power]
mode = "func"
workload = "test=workload"
