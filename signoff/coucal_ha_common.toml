# Coucal-HA sign-off settings of both revisions

# Port budgets the locked limits leave to the implementation
# Scan ports are quiet in the functional mode and keep the cluster budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# The slice number is a core-clock input with the cluster budget
[[timing.port]]
name = "slice_id*"
modes = ["func"]
input_ns = [0.0, 0.59]

# In shift the functional ports keep their budgets and the scan ports get 3 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# Every input is driven by a BUFx2 and every output loads 4 fF
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports the flow adds or rewires
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the chains exist only in the layout"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.access_request", "u_cfg.access_acknowledge"]
reason = "four-phase handshake of a register access: the request level crosses into clk and the acknowledge level back into ring_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.frame"]
reason = "the access's address, write data and direction are held in the ring domain from the request until the acknowledge returns, and the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.access_read_data", "u_cfg.access_error"]
reason = "the read data and error flag are held in the core domain while the acknowledge is high, and the ring node takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer in clk, and through one in ring_clk whose output, asserted at any time, reaches the ring node's state and frame only through one more flip-flop in ring_clk, so they see an assertion at the same edge; two single flip-flops also take the output as data, the request, which rises only at an edge where the output is high, and the reply's error flag at the edge where the node takes the acknowledge, and in no edge do both of them take it, because the request rises only before the acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring reset is asserted asynchronously and released through a two-stage synchronizer in each domain that it clears"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "the slice number is a strap that is tied at the chip level and never changes while either clock runs"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ms_cmp_out_flit[15]", "ms_cmp_out_flit[16]", "ms_cmp_out_flit[17]", "ms_cmp_out_flit[18]", "ms_cmp_out_flit[19]", "ms_cmp_out_flit[20]", "ms_cmp_out_flit[21]", "ms_cmp_out_flit[22]", "ms_cmp_out_flit[23]", "ms_cmp_out_flit[24]", "ms_cmp_out_flit[25]", "ms_cmp_out_flit[26]", "ms_cmp_out_flit[27]", "ms_cmp_out_flit[28]", "ms_cmp_out_flit[29]", "ms_cmp_out_flit[30]", "ms_cmp_out_flit[31]", "ms_cmp_out_flit[32]", "ms_cmp_out_flit[33]", "ms_cmp_out_flit[34]", "ms_cmp_out_flit[35]", "ms_cmp_out_flit[36]", "ms_cmp_out_flit[37]", "ms_cmp_out_flit[38]", "ms_cmp_out_flit[39]", "ms_cmp_out_flit[40]", "ms_cmp_out_flit[41]", "ms_cmp_out_flit[42]", "ms_cmp_out_flit[43]", "ms_cmp_out_flit[44]", "ms_cmp_out_flit[45]", "ms_cmp_out_flit[46]", "ms_cmp_out_flit[47]", "ms_cmp_out_flit[48]", "ms_cmp_out_flit[49]", "ms_cmp_out_flit[50]", "ms_cmp_out_flit[51]", "ms_cmp_out_flit[52]", "ms_cmp_out_flit[53]", "ms_cmp_out_flit[54]", "ms_cmp_out_flit[55]", "ms_cmp_out_flit[56]", "ms_cmp_out_flit[57]", "ms_cmp_out_flit[58]", "ms_cmp_out_flit[59]", "ms_cmp_out_flit[60]", "ms_cmp_out_flit[61]", "ms_cmp_out_flit[62]", "ms_cmp_out_flit[63]"]
reason = "the completion's waiting-reader field is zero in A0 and the fields above it are reserved, sent as zero"

[[allow]]
what = "constant_output"
names = ["ms_mem_out_flit[1]", "ms_mem_out_flit[76]", "ms_mem_out_flit[77]", "ms_mem_out_flit[78]", "ms_mem_out_flit[79]", "ms_mem_out_flit[80]", "ms_mem_out_flit[81]", "ms_mem_out_flit[82]", "ms_mem_out_flit[83]", "ms_mem_out_flit[84]", "ms_mem_out_flit[85]", "ms_mem_out_flit[86]", "ms_mem_out_flit[87]", "ms_mem_out_flit[88]", "ms_mem_out_flit[89]", "ms_mem_out_flit[90]", "ms_mem_out_flit[91]", "ms_mem_out_flit[92]", "ms_mem_out_flit[93]", "ms_mem_out_flit[94]", "ms_mem_out_flit[95]"]
reason = "the memory request has only the opcodes read (0) and posted write (1), so the opcode's upper bit is zero, and bits 95 to 76 are reserved"

[[allow]]
what = "constant_output"
names = ["ms_snp_out_flit[90]", "ms_snp_out_flit[91]", "ms_snp_out_flit[92]", "ms_snp_out_flit[93]", "ms_snp_out_flit[94]", "ms_snp_out_flit[95]"]
reason = "bits 95 to 90 of the snoop flit are reserved, sent as zero"

[[allow]]
what = "unread_input"
names = ["cl_req_data[17]", "cl_req_data[18]", "cl_req_data[19]", "cl_req_data[20]", "cl_req_data[21]", "cl_req_data[66]", "cl_req_data[67]", "cl_req_data[68]", "cl_req_data[69]", "cl_req_data[70]", "cl_req_data[71]", "cl_req_data[72]", "cl_req_data[73]", "cl_req_data[74]", "cl_req_data[75]", "cl_req_data[76]", "cl_req_data[77]", "cl_req_data[78]", "cl_req_data[79]", "cl_req_data[80]", "cl_req_data[81]", "cl_req_data[82]", "cl_req_data[83]", "cl_req_data[84]", "cl_req_data[85]", "cl_req_data[86]", "cl_req_data[87]", "cl_req_data[88]", "cl_req_data[89]", "cl_req_data[90]", "cl_req_data[91]", "cl_req_data[92]", "cl_req_data[93]", "cl_req_data[94]", "cl_req_data[95]"]
reason = "the selector writes the destination field itself, and bits 95 to 66 are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = ["ms_req_in_flit[17]", "ms_req_in_flit[18]", "ms_req_in_flit[19]", "ms_req_in_flit[20]", "ms_req_in_flit[21]", "ms_req_in_flit[22]", "ms_req_in_flit[23]", "ms_req_in_flit[24]", "ms_req_in_flit[25]", "ms_req_in_flit[26]", "ms_req_in_flit[27]", "ms_req_in_flit[28]", "ms_req_in_flit[29]", "ms_req_in_flit[30]", "ms_req_in_flit[66]", "ms_req_in_flit[67]", "ms_req_in_flit[68]", "ms_req_in_flit[69]", "ms_req_in_flit[70]", "ms_req_in_flit[71]", "ms_req_in_flit[72]", "ms_req_in_flit[73]", "ms_req_in_flit[74]", "ms_req_in_flit[75]", "ms_req_in_flit[76]", "ms_req_in_flit[77]", "ms_req_in_flit[78]", "ms_req_in_flit[79]", "ms_req_in_flit[80]", "ms_req_in_flit[81]", "ms_req_in_flit[82]", "ms_req_in_flit[83]", "ms_req_in_flit[84]", "ms_req_in_flit[85]", "ms_req_in_flit[86]", "ms_req_in_flit[87]", "ms_req_in_flit[88]", "ms_req_in_flit[89]", "ms_req_in_flit[90]", "ms_req_in_flit[91]", "ms_req_in_flit[92]", "ms_req_in_flit[93]", "ms_req_in_flit[94]", "ms_req_in_flit[95]"]
reason = "the home side needs neither the destination field nor the address's offset and its three low line bits, which follow from the slice number; bits 95 to 66 are reserved"

[[allow]]
what = "unread_input"
names = ["ms_rsp_in_flit[31]"]
reason = "bit 31 of the response flit is reserved and ignored on input"

# Sustained workload for power
[power]
workload = "test=workload,slice=11"

# Coverage exclusions
[[coverage.exclude]]
module = "coucal_ring"
text = ["default: begin"]
reason = "the ring node's 3-bit state register is loaded only with its five named states and is cleared by ring_rst_n, so no sequence at the ports reaches the three spare codes that the default item serves"
