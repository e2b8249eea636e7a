include = "signoff/woodrush_psd.limits.toml"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# MODES
[[mode]]
name = "gen5"
sdc = ["constraints/gen5.sdc"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL holds the ports with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2", "u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "Each reset pin is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_ring_node.u_core_state_sync.stage1"]
reason = "The ring node sees whether the core is out of reset through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.mailbox_request", "u_register_bank.mailbox_acknowledge"]
to = ["u_register_bank.u_request_sync.stage1", "u_ring_node.u_acknowledge_sync.stage1"]
reason = "The mailbox is a four-phase request and acknowledge handshake, each level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.mailbox_address", "u_ring_node.mailbox_data", "u_ring_node.mailbox_write"]
to = ["u_register_bank.access_address", "u_register_bank.access_data", "u_register_bank.access_write"]
reason = "The ring node holds address, data and direction while its request is high, and the core loads them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_register_bank.mailbox_read_data"]
to = ["u_ring_node.response_data"]
reason = "The core holds the read data while it acknowledges, and the ring node loads it once the synchronized acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.clock_select"]
to = ["u_clock_mux.u_sync_g5.stage1", "u_clock_mux.u_sync_g4.stage1"]
gated_by = ["u_clock_mux.u_sync_g5.stage2", "u_clock_mux.u_sync_g4.stage2"]
reason = "Glitch-free clock mux: the select enters each branch's synchronizer, gated by the other branch's synchronized enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.u_sync_g5.stage2", "u_clock_mux.u_sync_g4.stage2"]
to = ["u_clock_mux.u_sync_g4.stage1", "u_clock_mux.u_sync_g5.stage1"]
gated_by = ["u_ring_node.clock_select"]
reason = "Glitch-free clock mux: each branch opens only once the other branch's enable, synchronized into its own clock, is low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["req_header[10]", "req_header[11]", "req_header[12]", "req_header[13]", "req_header[14]", "req_header[15]", "req_header[16]", "req_header[17]", "req_header[18]"]
reason = "Request DW0 bits 18:10 (Attr, TH, TD, EP, AT): a record covers only the byte range, command and queue, which these fields do not change"

[[allow]]
what = "unread_input"
names = ["req_header[20]", "req_header[21]", "req_header[22]"]
reason = "Request traffic class: attribution does not depend on it"

[[allow]]
what = "unread_input"
names = ["req_header[24]", "req_header[25]", "req_header[26]", "req_header[27]", "req_header[28]"]
reason = "Request Type: the front end sends only memory requests (MRd, MWr), which Fmt alone tells apart"

[[allow]]
what = "unread_input"
names = ["req_header[31]", "req_header[32]", "req_header[33]", "req_header[34]", "req_header[35]", "req_header[36]", "req_header[37]", "req_header[38]", "req_header[39]"]
reason = "Request Fmt bit 2 (0 for every memory request) and the byte enables of DW1[7:0]: every figure is kept in DW"

[[allow]]
what = "unread_input"
names = ["req_header[48]", "req_header[49]", "req_header[50]", "req_header[51]", "req_header[52]", "req_header[53]", "req_header[54]", "req_header[55]", "req_header[56]", "req_header[57]", "req_header[58]", "req_header[59]", "req_header[60]", "req_header[61]", "req_header[62]", "req_header[63]"]
reason = "Requester ID: only the device's own requests reach the request stream"

[[allow]]
what = "unread_input"
names = ["req_header[96]", "req_header[97]"]
reason = "Request DW3 bits 1:0: reserved in a four-DW header, and a three-DW header has no DW3"

[[allow]]
what = "unread_input"
names = ["cpl_header[10]", "cpl_header[11]", "cpl_header[12]", "cpl_header[13]"]
reason = "Completion AT and Attr bits: a completion is matched by its tag alone"

[[allow]]
what = "unread_input"
names = ["cpl_header[15]", "cpl_header[16]", "cpl_header[17]", "cpl_header[18]"]
reason = "Completion TD, TH, LN and Attr bits: a completion is matched by its tag alone"

[[allow]]
what = "unread_input"
names = ["cpl_header[20]", "cpl_header[21]", "cpl_header[22]"]
reason = "Completion traffic class: a completion is matched by its tag alone"

[[allow]]
what = "unread_input"
names = ["cpl_header[24]", "cpl_header[25]", "cpl_header[26]", "cpl_header[27]", "cpl_header[28]"]
reason = "Completion Type: the completion stream carries only completions, and Fmt tells Cpl from CplD"

[[allow]]
what = "unread_input"
names = ["cpl_header[44]"]
reason = "Completion BCM bit: only PCI-X bridges set it, and the Byte Count is read as sent"

[[allow]]
what = "unread_input"
names = ["cpl_header[48]", "cpl_header[49]", "cpl_header[50]", "cpl_header[51]", "cpl_header[52]", "cpl_header[53]", "cpl_header[54]", "cpl_header[55]", "cpl_header[56]", "cpl_header[57]", "cpl_header[58]", "cpl_header[59]", "cpl_header[60]", "cpl_header[61]", "cpl_header[62]", "cpl_header[63]"]
reason = "Completer ID: a completion is matched by its tag alone"

[[allow]]
what = "unread_input"
names = ["cpl_header[71]"]
reason = "Completion DW2 bit 7: reserved"

[[allow]]
what = "unread_input"
names = ["cpl_header[80]", "cpl_header[81]", "cpl_header[82]", "cpl_header[83]", "cpl_header[84]", "cpl_header[85]", "cpl_header[86]", "cpl_header[87]", "cpl_header[88]", "cpl_header[89]", "cpl_header[90]", "cpl_header[91]", "cpl_header[92]", "cpl_header[93]", "cpl_header[94]", "cpl_header[95]"]
reason = "Requester ID of a completion: every tracked completion returns to the device, whose tags are matched"

[[allow]]
what = "unread_input"
names = ["cpl_header[96]", "cpl_header[97]", "cpl_header[98]", "cpl_header[99]", "cpl_header[100]", "cpl_header[101]", "cpl_header[102]", "cpl_header[103]", "cpl_header[104]", "cpl_header[105]", "cpl_header[106]", "cpl_header[107]", "cpl_header[108]", "cpl_header[109]", "cpl_header[110]", "cpl_header[111]", "cpl_header[112]", "cpl_header[113]", "cpl_header[114]", "cpl_header[115]", "cpl_header[116]", "cpl_header[117]", "cpl_header[118]", "cpl_header[119]", "cpl_header[120]", "cpl_header[121]", "cpl_header[122]", "cpl_header[123]", "cpl_header[124]", "cpl_header[125]", "cpl_header[126]", "cpl_header[127]"]
reason = "Completion DW3: a completion header has three DW"

[[allow]]
what = "unread_input"
names = ["cpl_end"]
reason = "Beats are counted from cpl_start, and a completion's data ends where its Length and Byte Count say, so the last-beat flag adds nothing"
