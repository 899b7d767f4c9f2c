# ============================================================================
# alp_port.toml  sign-off configuration of the flat block
# ============================================================================

include = "signoff/alp_port.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/alp_port_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alp_port_shift.sdc"]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under each 16 um bump pad, VDD and VSS on
# 50 um arrays offset by 25 um, as written by scripts/bump_sources.tcl
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 20.360, 6.500],
  ["M9", 20.360, 12.500],
  ["M9", 20.360, 18.500],
  ["M9", 9.560, 6.500],
  ["M9", 9.560, 12.500],
  ["M9", 9.560, 18.500],
  ["M9", 20.360, 56.500],
  ["M9", 20.360, 62.500],
  ["M9", 20.360, 68.500],
  ["M9", 9.560, 56.500],
  ["M9", 9.560, 62.500],
  ["M9", 9.560, 68.500],
  ["M9", 20.360, 106.500],
  ["M9", 20.360, 112.500],
  ["M9", 20.360, 118.500],
  ["M9", 9.560, 106.500],
  ["M9", 9.560, 112.500],
  ["M9", 9.560, 118.500],
  ["M9", 20.360, 156.500],
  ["M9", 20.360, 162.500],
  ["M9", 20.360, 168.500],
  ["M9", 9.560, 156.500],
  ["M9", 9.560, 162.500],
  ["M9", 9.560, 168.500],
  ["M9", 20.360, 206.500],
  ["M9", 20.360, 212.500],
  ["M9", 20.360, 218.500],
  ["M9", 9.560, 206.500],
  ["M9", 9.560, 212.500],
  ["M9", 9.560, 218.500],
  ["M9", 20.360, 256.500],
  ["M9", 20.360, 262.500],
  ["M9", 20.360, 268.500],
  ["M9", 9.560, 256.500],
  ["M9", 9.560, 262.500],
  ["M9", 9.560, 268.500],
  ["M9", 20.360, 306.500],
  ["M9", 20.360, 312.500],
  ["M9", 20.360, 318.500],
  ["M9", 9.560, 306.500],
  ["M9", 9.560, 312.500],
  ["M9", 9.560, 318.500],
  ["M9", 20.360, 356.500],
  ["M9", 9.560, 356.500],
  ["M9", 63.560, 6.500],
  ["M9", 63.560, 12.500],
  ["M9", 63.560, 18.500],
  ["M9", 63.560, 56.500],
  ["M9", 63.560, 62.500],
  ["M9", 63.560, 68.500],
  ["M9", 63.560, 106.500],
  ["M9", 63.560, 112.500],
  ["M9", 63.560, 118.500],
  ["M9", 63.560, 156.500],
  ["M9", 63.560, 162.500],
  ["M9", 63.560, 168.500],
  ["M9", 63.560, 206.500],
  ["M9", 63.560, 212.500],
  ["M9", 63.560, 218.500],
  ["M9", 63.560, 256.500],
  ["M9", 63.560, 262.500],
  ["M9", 63.560, 268.500],
  ["M9", 63.560, 306.500],
  ["M9", 63.560, 312.500],
  ["M9", 63.560, 318.500],
  ["M9", 63.560, 356.500],
  ["M9", 117.560, 6.500],
  ["M9", 117.560, 12.500],
  ["M9", 117.560, 18.500],
  ["M9", 106.760, 6.500],
  ["M9", 106.760, 12.500],
  ["M9", 106.760, 18.500],
  ["M9", 117.560, 56.500],
  ["M9", 117.560, 62.500],
  ["M9", 117.560, 68.500],
  ["M9", 106.760, 56.500],
  ["M9", 106.760, 62.500],
  ["M9", 106.760, 68.500],
  ["M9", 117.560, 106.500],
  ["M9", 117.560, 112.500],
  ["M9", 117.560, 118.500],
  ["M9", 106.760, 106.500],
  ["M9", 106.760, 112.500],
  ["M9", 106.760, 118.500],
  ["M9", 117.560, 156.500],
  ["M9", 117.560, 162.500],
  ["M9", 117.560, 168.500],
  ["M9", 106.760, 156.500],
  ["M9", 106.760, 162.500],
  ["M9", 106.760, 168.500],
  ["M9", 117.560, 206.500],
  ["M9", 117.560, 212.500],
  ["M9", 117.560, 218.500],
  ["M9", 106.760, 206.500],
  ["M9", 106.760, 212.500],
  ["M9", 106.760, 218.500],
  ["M9", 117.560, 256.500],
  ["M9", 117.560, 262.500],
  ["M9", 117.560, 268.500],
  ["M9", 106.760, 256.500],
  ["M9", 106.760, 262.500],
  ["M9", 106.760, 268.500],
  ["M9", 117.560, 306.500],
  ["M9", 117.560, 312.500],
  ["M9", 117.560, 318.500],
  ["M9", 106.760, 306.500],
  ["M9", 106.760, 312.500],
  ["M9", 106.760, 318.500],
  ["M9", 117.560, 356.500],
  ["M9", 106.760, 356.500],
  ["M9", 160.760, 6.500],
  ["M9", 160.760, 12.500],
  ["M9", 160.760, 18.500],
  ["M9", 160.760, 56.500],
  ["M9", 160.760, 62.500],
  ["M9", 160.760, 68.500],
  ["M9", 160.760, 106.500],
  ["M9", 160.760, 112.500],
  ["M9", 160.760, 118.500],
  ["M9", 160.760, 156.500],
  ["M9", 160.760, 162.500],
  ["M9", 160.760, 168.500],
  ["M9", 160.760, 206.500],
  ["M9", 160.760, 212.500],
  ["M9", 160.760, 218.500],
  ["M9", 160.760, 256.500],
  ["M9", 160.760, 262.500],
  ["M9", 160.760, 268.500],
  ["M9", 160.760, 306.500],
  ["M9", 160.760, 312.500],
  ["M9", 160.760, 318.500],
  ["M9", 160.760, 356.500],
]
sources.VSS = [
  ["M9", 36.560, 31.500],
  ["M9", 36.560, 37.500],
  ["M9", 36.560, 43.500],
  ["M9", 36.560, 81.500],
  ["M9", 36.560, 87.500],
  ["M9", 36.560, 93.500],
  ["M9", 36.560, 131.500],
  ["M9", 36.560, 137.500],
  ["M9", 36.560, 143.500],
  ["M9", 36.560, 181.500],
  ["M9", 36.560, 187.500],
  ["M9", 36.560, 193.500],
  ["M9", 36.560, 231.500],
  ["M9", 36.560, 237.500],
  ["M9", 36.560, 243.500],
  ["M9", 36.560, 281.500],
  ["M9", 36.560, 287.500],
  ["M9", 36.560, 293.500],
  ["M9", 36.560, 331.500],
  ["M9", 36.560, 337.500],
  ["M9", 36.560, 343.500],
  ["M9", 90.560, 31.500],
  ["M9", 90.560, 37.500],
  ["M9", 90.560, 43.500],
  ["M9", 79.760, 31.500],
  ["M9", 79.760, 37.500],
  ["M9", 79.760, 43.500],
  ["M9", 90.560, 81.500],
  ["M9", 90.560, 87.500],
  ["M9", 90.560, 93.500],
  ["M9", 79.760, 81.500],
  ["M9", 79.760, 87.500],
  ["M9", 79.760, 93.500],
  ["M9", 90.560, 131.500],
  ["M9", 90.560, 137.500],
  ["M9", 90.560, 143.500],
  ["M9", 79.760, 131.500],
  ["M9", 79.760, 137.500],
  ["M9", 79.760, 143.500],
  ["M9", 90.560, 181.500],
  ["M9", 90.560, 187.500],
  ["M9", 90.560, 193.500],
  ["M9", 79.760, 181.500],
  ["M9", 79.760, 187.500],
  ["M9", 79.760, 193.500],
  ["M9", 90.560, 231.500],
  ["M9", 90.560, 237.500],
  ["M9", 90.560, 243.500],
  ["M9", 79.760, 231.500],
  ["M9", 79.760, 237.500],
  ["M9", 79.760, 243.500],
  ["M9", 90.560, 281.500],
  ["M9", 90.560, 287.500],
  ["M9", 90.560, 293.500],
  ["M9", 79.760, 281.500],
  ["M9", 79.760, 287.500],
  ["M9", 79.760, 293.500],
  ["M9", 90.560, 331.500],
  ["M9", 90.560, 337.500],
  ["M9", 90.560, 343.500],
  ["M9", 79.760, 331.500],
  ["M9", 79.760, 337.500],
  ["M9", 79.760, 343.500],
  ["M9", 144.560, 31.500],
  ["M9", 144.560, 37.500],
  ["M9", 144.560, 43.500],
  ["M9", 133.760, 31.500],
  ["M9", 133.760, 37.500],
  ["M9", 133.760, 43.500],
  ["M9", 144.560, 81.500],
  ["M9", 144.560, 87.500],
  ["M9", 144.560, 93.500],
  ["M9", 133.760, 81.500],
  ["M9", 133.760, 87.500],
  ["M9", 133.760, 93.500],
  ["M9", 144.560, 131.500],
  ["M9", 144.560, 137.500],
  ["M9", 144.560, 143.500],
  ["M9", 133.760, 131.500],
  ["M9", 133.760, 137.500],
  ["M9", 133.760, 143.500],
  ["M9", 144.560, 181.500],
  ["M9", 144.560, 187.500],
  ["M9", 144.560, 193.500],
  ["M9", 133.760, 181.500],
  ["M9", 133.760, 187.500],
  ["M9", 133.760, 193.500],
  ["M9", 144.560, 231.500],
  ["M9", 144.560, 237.500],
  ["M9", 144.560, 243.500],
  ["M9", 133.760, 231.500],
  ["M9", 133.760, 237.500],
  ["M9", 133.760, 243.500],
  ["M9", 144.560, 281.500],
  ["M9", 144.560, 287.500],
  ["M9", 144.560, 293.500],
  ["M9", 133.760, 281.500],
  ["M9", 133.760, 287.500],
  ["M9", 133.760, 293.500],
  ["M9", 144.560, 331.500],
  ["M9", 144.560, 337.500],
  ["M9", 144.560, 343.500],
  ["M9", 133.760, 331.500],
  ["M9", 133.760, 337.500],
  ["M9", 133.760, 343.500],
]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and are stitched into chains after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "registers are whole 32-bit words, so the byte offset is ignored, and every protection type is served alike (doc/interface.rst, APB port table)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_req*", "u_regs.core_ack*", "init_done"]
reason = "APB request and core acknowledge of the register handshake, and the end of the cache clear seen by the APB side"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_*", "u_regs.core_rdata*"]
reason = "address, data and strobes are held from before the request until the acknowledge, and read data from the request edge until the next one"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "alp_buffer"
text   = ["if (rd_valid && hold_valid[i] && hold_line[i] == rd_line && hold_beat[i] == rd_beat) begin"]
reason = "the egress never picks a line that has a fill in the read buffer's hold queue (line_held), and a line gets no new fill until its entry is released after its read, so no read request names a held beat"
