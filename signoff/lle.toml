include = "signoff/lle.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/lle/base/1_synth.v"
odb = "build/flow/results/asap7/lle/base/6_final.odb"
gds = "build/flow/results/asap7/lle/base/6_final.gds"

# SCAN
# The chains are stitched after global placement: scan_in reaches the SI pins and scan_out is
# driven by the last flop of each chain, where the RTL ties it low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.write_gray", "u_eb*.write_binary", "u_eb*.read_gray", "u_eb*.read_binary"]
reason = "elastic-buffer pointers in Gray code, one bit changing a write or read; synthesis merged the top Gray bit with the binary one"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_regs.acknowledge", "u_regs.core_ready"]
reason = "ring handshake: request and acknowledge toggles, and the core's ready level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_address", "u_ring.request_write", "u_ring.request_write_data"]
reason = "request word held by the ring station until the core has seen the request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_status"]
reason = "response word held by the registers until the ring station has seen the acknowledge toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
modes = ["func"]
reason = "domain resets, asserted asynchronously and released by lle_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage", "u_lane_reset_sync*.second_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "reset copies into the far domains, each through a two-flop synchronizer on the far clock"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/lle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lle_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# COVERAGE
[[coverage.exclude]]
module = "lle_pkg"
reason = "The package holds the constant functions that build the CRC, FEC and PRBS matrices of its localparams, which run only at elaboration, and XOR trees without a branch that every flit word runs through the modules that call them. Coverage counts the constant functions' lines although they are never simulated."

[[coverage.exclude]]
module = "lle_capture_if"
text = ["status[6] = at_word0 ? drop_pending : dropped_before;"]
reason = "A last word at word 0 would end a flit with no word before it. The receive side ends a flit cut short only after at least one word, and a whole flit ends at word 7."

[[coverage.exclude]]
module = "lle_ring_station"
text = ["end else if (!acknowledge_synced) begin"]
reason = "The acknowledge is always low in WAIT_CORE. A new request reaches WAIT_CORE at least six ring cycles after the last one left BUSY, because the master waits for the two-word response and sends two words, while the acknowledge falls within about three ring cycles of the request falling, also in a core or ring reset. The bench checks the master's side on the ring pins in every run: no request for this station arrives while the one before it is unanswered, unless a ring reset of at least 4 ring cycles came between."

[[rebuilt]]
committed = "views/lle.lef"
built = "build/views/lle.lef"

[[rebuilt]]
committed = "views/lle_*.lib"
built = "build/views/lle_*.lib"
