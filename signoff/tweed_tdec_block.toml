# =============================================================================
# tweed_tdec_block.toml : the layout, macros, scan, crossings and bumps
# =============================================================================

# Both grades judge the same database, so this part is included by each
# grade's configuration.
[files]
synth = "build/flow/results/asap7/tweed_tdec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tweed_tdec/base/6_final.odb"
gds   = "build/flow/results/asap7/tweed_tdec/base/6_final.gds"

# -----------------------------------------------------------------------------
# Macros (typical views only; the kit ships no usable models for these)
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after global placement; the RTL ties scan_out low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# Synthesis merges the top bit of each Gray pointer with the top bit of its
# binary count, so the pointer registers appear as sources too.
[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.write_gray", "g_lane[*].u_lane.write_pointer",
          "g_lane[*].u_lane.read_gray", "g_lane[*].u_lane.read_pointer"]
reason = "lane buffer pointers, Gray coded, each bit into a two-stage tdec_sync of the other clock"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.rx_request", "g_lane[*].u_lane.rx_acknowledge",
          "g_lane[*].u_lane.core_request", "g_lane[*].u_lane.core_acknowledge"]
reason = "lane flush request and acknowledge, level signals held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.overflow_toggle"]
reason = "lane buffer overflow, a toggle that changes once for each dropped word"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core reset port, asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n*"]
modes  = ["func"]
reason = "lane reset ports, each asserted asynchronously and released through its own reset synchronizer"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Feed points stand for the chip's supply bumps over the block, 20 for each
# rail: VDD on five columns and four rows, VSS between them on four columns
# and five rows. Each bump's 16 um pad lands on one M9 strap of its rail, so
# it feeds that strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9",   9.95,   14.0], ["M9",   9.95,   20.0], ["M9",   9.95,   26.0],
  ["M9",  53.15,   14.0], ["M9",  53.15,   20.0], ["M9",  53.15,   26.0],
  ["M9",  96.35,   14.0], ["M9",  96.35,   20.0], ["M9",  96.35,   26.0],
  ["M9", 139.55,   14.0], ["M9", 139.55,   20.0], ["M9", 139.55,   26.0],
  ["M9", 182.75,   14.0], ["M9", 182.75,   20.0], ["M9", 182.75,   26.0],
  ["M9",   9.95,   54.0], ["M9",   9.95,   60.0], ["M9",   9.95,   66.0],
  ["M9",  53.15,   54.0], ["M9",  53.15,   60.0], ["M9",  53.15,   66.0],
  ["M9",  96.35,   54.0], ["M9",  96.35,   60.0], ["M9",  96.35,   66.0],
  ["M9", 139.55,   54.0], ["M9", 139.55,   60.0], ["M9", 139.55,   66.0],
  ["M9", 182.75,   54.0], ["M9", 182.75,   60.0], ["M9", 182.75,   66.0],
  ["M9",   9.95,   94.0], ["M9",   9.95,  100.0], ["M9",   9.95,  106.0],
  ["M9",  53.15,   94.0], ["M9",  53.15,  100.0], ["M9",  53.15,  106.0],
  ["M9",  96.35,   94.0], ["M9",  96.35,  100.0], ["M9",  96.35,  106.0],
  ["M9", 139.55,   94.0], ["M9", 139.55,  100.0], ["M9", 139.55,  106.0],
  ["M9", 182.75,   94.0], ["M9", 182.75,  100.0], ["M9", 182.75,  106.0],
  ["M9",   9.95,  134.0], ["M9",   9.95,  140.0], ["M9",   9.95,  146.0],
  ["M9",  53.15,  134.0], ["M9",  53.15,  140.0], ["M9",  53.15,  146.0],
  ["M9",  96.35,  134.0], ["M9",  96.35,  140.0], ["M9",  96.35,  146.0],
  ["M9", 139.55,  134.0], ["M9", 139.55,  140.0], ["M9", 139.55,  146.0],
  ["M9", 182.75,  134.0], ["M9", 182.75,  140.0], ["M9", 182.75,  146.0],
]
sources.VSS = [
  ["M9",  28.35,    6.0], ["M9",  28.35,   12.0], ["M9",  28.35,   18.0],
  ["M9",  71.55,    6.0], ["M9",  71.55,   12.0], ["M9",  71.55,   18.0],
  ["M9", 114.75,    6.0], ["M9", 114.75,   12.0], ["M9", 114.75,   18.0],
  ["M9", 157.95,    6.0], ["M9", 157.95,   12.0], ["M9", 157.95,   18.0],
  ["M9",  28.35,   40.0], ["M9",  28.35,   46.0], ["M9",  28.35,   52.0],
  ["M9",  71.55,   40.0], ["M9",  71.55,   46.0], ["M9",  71.55,   52.0],
  ["M9", 114.75,   40.0], ["M9", 114.75,   46.0], ["M9", 114.75,   52.0],
  ["M9", 157.95,   40.0], ["M9", 157.95,   46.0], ["M9", 157.95,   52.0],
  ["M9",  28.35,   74.0], ["M9",  28.35,   80.0], ["M9",  28.35,   86.0],
  ["M9",  71.55,   74.0], ["M9",  71.55,   80.0], ["M9",  71.55,   86.0],
  ["M9", 114.75,   74.0], ["M9", 114.75,   80.0], ["M9", 114.75,   86.0],
  ["M9", 157.95,   74.0], ["M9", 157.95,   80.0], ["M9", 157.95,   86.0],
  ["M9",  28.35,  108.0], ["M9",  28.35,  114.0], ["M9",  28.35,  120.0],
  ["M9",  71.55,  108.0], ["M9",  71.55,  114.0], ["M9",  71.55,  120.0],
  ["M9", 114.75,  108.0], ["M9", 114.75,  114.0], ["M9", 114.75,  120.0],
  ["M9", 157.95,  108.0], ["M9", 157.95,  114.0], ["M9", 157.95,  120.0],
  ["M9",  28.35,  142.0], ["M9",  28.35,  148.0], ["M9",  28.35,  154.0],
  ["M9",  71.55,  142.0], ["M9",  71.55,  148.0], ["M9",  71.55,  154.0],
  ["M9", 114.75,  142.0], ["M9", 114.75,  148.0], ["M9", 114.75,  154.0],
  ["M9", 157.95,  142.0], ["M9", 157.95,  148.0], ["M9", 157.95,  154.0],
]
