# ---------------------------------------------------------------------------
# auction_scheduler.common.toml: sign-off settings shared by the block's
# configurations (the release flow and the metal-only ECO stage)
# ---------------------------------------------------------------------------

include = "signoff/auction_scheduler.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Macros: the kit's views, with overwrite models for simulation
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# ---------------------------------------------------------------------------
# Power and IR drop
# ---------------------------------------------------------------------------
# Feed points on the M9 straps at an assumed bump pitch of 50 um per rail,
# the two rails alternating every 25 um along a row, each bump on a 16 um
# pad that feeds the strap of its net under it at five points 4 um apart
# (integration notes, section 6). Written by scripts/bump_sources.tcl from
# the floorplan.

[power]
sources.VDD = [
  ["M9", 104.880, 104.500], ["M9", 104.880, 108.500], ["M9", 104.880, 112.500], ["M9", 104.880, 116.500],
  ["M9", 104.880, 12.500], ["M9", 104.880, 120.500], ["M9", 104.880, 16.500], ["M9", 104.880, 20.500],
  ["M9", 104.880, 4.500], ["M9", 104.880, 54.500], ["M9", 104.880, 58.500], ["M9", 104.880, 62.500],
  ["M9", 104.880, 66.500], ["M9", 104.880, 70.500], ["M9", 104.880, 8.500], ["M9", 115.680, 104.500],
  ["M9", 115.680, 108.500], ["M9", 115.680, 112.500], ["M9", 115.680, 116.500], ["M9", 115.680, 12.500],
  ["M9", 115.680, 120.500], ["M9", 115.680, 16.500], ["M9", 115.680, 20.500], ["M9", 115.680, 4.500],
  ["M9", 115.680, 54.500], ["M9", 115.680, 58.500], ["M9", 115.680, 62.500], ["M9", 115.680, 66.500],
  ["M9", 115.680, 70.500], ["M9", 115.680, 8.500], ["M9", 158.880, 104.500], ["M9", 158.880, 108.500],
  ["M9", 158.880, 112.500], ["M9", 158.880, 116.500], ["M9", 158.880, 12.500], ["M9", 158.880, 120.500],
  ["M9", 158.880, 16.500], ["M9", 158.880, 20.500], ["M9", 158.880, 4.500], ["M9", 158.880, 54.500],
  ["M9", 158.880, 58.500], ["M9", 158.880, 62.500], ["M9", 158.880, 66.500], ["M9", 158.880, 70.500],
  ["M9", 158.880, 8.500], ["M9", 169.680, 104.500], ["M9", 169.680, 108.500], ["M9", 169.680, 112.500],
  ["M9", 169.680, 116.500], ["M9", 169.680, 12.500], ["M9", 169.680, 120.500], ["M9", 169.680, 16.500],
  ["M9", 169.680, 20.500], ["M9", 169.680, 4.500], ["M9", 169.680, 54.500], ["M9", 169.680, 58.500],
  ["M9", 169.680, 62.500], ["M9", 169.680, 66.500], ["M9", 169.680, 70.500], ["M9", 169.680, 8.500],
  ["M9", 18.480, 104.500], ["M9", 18.480, 108.500], ["M9", 18.480, 112.500], ["M9", 18.480, 116.500],
  ["M9", 18.480, 12.500], ["M9", 18.480, 120.500], ["M9", 18.480, 16.500], ["M9", 18.480, 20.500],
  ["M9", 18.480, 4.500], ["M9", 18.480, 54.500], ["M9", 18.480, 58.500], ["M9", 18.480, 62.500],
  ["M9", 18.480, 66.500], ["M9", 18.480, 70.500], ["M9", 18.480, 8.500], ["M9", 61.680, 104.500],
  ["M9", 61.680, 108.500], ["M9", 61.680, 112.500], ["M9", 61.680, 116.500], ["M9", 61.680, 12.500],
  ["M9", 61.680, 120.500], ["M9", 61.680, 16.500], ["M9", 61.680, 20.500], ["M9", 61.680, 4.500],
  ["M9", 61.680, 54.500], ["M9", 61.680, 58.500], ["M9", 61.680, 62.500], ["M9", 61.680, 66.500],
  ["M9", 61.680, 70.500], ["M9", 61.680, 8.500], ["M9", 7.680, 104.500], ["M9", 7.680, 108.500],
  ["M9", 7.680, 112.500], ["M9", 7.680, 116.500], ["M9", 7.680, 12.500], ["M9", 7.680, 120.500],
  ["M9", 7.680, 16.500], ["M9", 7.680, 20.500], ["M9", 7.680, 4.500], ["M9", 7.680, 54.500],
  ["M9", 7.680, 58.500], ["M9", 7.680, 62.500], ["M9", 7.680, 66.500], ["M9", 7.680, 70.500],
  ["M9", 7.680, 8.500],
]
sources.VSS = [
  ["M9", 133.680, 104.500], ["M9", 133.680, 108.500], ["M9", 133.680, 112.500], ["M9", 133.680, 116.500],
  ["M9", 133.680, 12.500], ["M9", 133.680, 120.500], ["M9", 133.680, 16.500], ["M9", 133.680, 20.500],
  ["M9", 133.680, 4.500], ["M9", 133.680, 54.500], ["M9", 133.680, 58.500], ["M9", 133.680, 62.500],
  ["M9", 133.680, 66.500], ["M9", 133.680, 70.500], ["M9", 133.680, 8.500], ["M9", 144.480, 104.500],
  ["M9", 144.480, 108.500], ["M9", 144.480, 112.500], ["M9", 144.480, 116.500], ["M9", 144.480, 12.500],
  ["M9", 144.480, 120.500], ["M9", 144.480, 16.500], ["M9", 144.480, 20.500], ["M9", 144.480, 4.500],
  ["M9", 144.480, 54.500], ["M9", 144.480, 58.500], ["M9", 144.480, 62.500], ["M9", 144.480, 66.500],
  ["M9", 144.480, 70.500], ["M9", 144.480, 8.500], ["M9", 176.880, 104.500], ["M9", 176.880, 108.500],
  ["M9", 176.880, 112.500], ["M9", 176.880, 116.500], ["M9", 176.880, 12.500], ["M9", 176.880, 120.500],
  ["M9", 176.880, 16.500], ["M9", 176.880, 20.500], ["M9", 176.880, 4.500], ["M9", 176.880, 54.500],
  ["M9", 176.880, 58.500], ["M9", 176.880, 62.500], ["M9", 176.880, 66.500], ["M9", 176.880, 70.500],
  ["M9", 176.880, 8.500], ["M9", 36.480, 104.500], ["M9", 36.480, 108.500], ["M9", 36.480, 112.500],
  ["M9", 36.480, 116.500], ["M9", 36.480, 12.500], ["M9", 36.480, 120.500], ["M9", 36.480, 16.500],
  ["M9", 36.480, 20.500], ["M9", 36.480, 4.500], ["M9", 36.480, 54.500], ["M9", 36.480, 58.500],
  ["M9", 36.480, 62.500], ["M9", 36.480, 66.500], ["M9", 36.480, 70.500], ["M9", 36.480, 8.500],
  ["M9", 79.680, 104.500], ["M9", 79.680, 108.500], ["M9", 79.680, 112.500], ["M9", 79.680, 116.500],
  ["M9", 79.680, 12.500], ["M9", 79.680, 120.500], ["M9", 79.680, 16.500], ["M9", 79.680, 20.500],
  ["M9", 79.680, 4.500], ["M9", 79.680, 54.500], ["M9", 79.680, 58.500], ["M9", 79.680, 62.500],
  ["M9", 79.680, 66.500], ["M9", 79.680, 70.500], ["M9", 79.680, 8.500], ["M9", 90.480, 104.500],
  ["M9", 90.480, 108.500], ["M9", 90.480, 112.500], ["M9", 90.480, 116.500], ["M9", 90.480, 12.500],
  ["M9", 90.480, 120.500], ["M9", 90.480, 16.500], ["M9", 90.480, 20.500], ["M9", 90.480, 4.500],
  ["M9", 90.480, 54.500], ["M9", 90.480, 58.500], ["M9", 90.480, 62.500], ["M9", 90.480, 66.500],
  ["M9", 90.480, 70.500], ["M9", 90.480, 8.500],
]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asynchronous and enters through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host_interface.request", "u_host_interface.acknowledge"]
reason = "four-phase request and acknowledge of a register access, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["reset_sync_n"]
reason = "the core-in-reset flag reaches the fabric clock through a two-flop synchronizer, so that an access meeting a core reset ends with ERROR"

[[crossing]]
scheme = "qualified"
from   = ["u_host_interface.bundle_address", "u_host_interface.bundle_write", "u_host_interface.bundle_data"]
reason = "the access bundle is held from the request until its acknowledge, and the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_host_interface.response_data"]
reason = "read data is held from the acknowledge until the next request, and the fabric side takes it only after the synchronized acknowledge"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_htrans[0]"]
reason = "no register has writable bits above bit 15, and only htrans[1] tells an active transfer (NONSEQ, SEQ) from IDLE and BUSY"

[[allow]]
what   = "constant_output"
names  = ["book_cls_data[49]", "book_cls_data[50]", "book_cls_data[51]", "book_cls_data[52]", "book_cls_data[53]", "book_cls_data[54]", "book_cls_data[55]", "book_cls_data[56]", "book_cls_data[57]", "book_cls_data[58]", "book_cls_data[59]", "book_cls_data[60]", "book_cls_data[61]", "book_cls_data[62]", "book_cls_data[63]", "pub_res_data[4]"]
reason = "bits 63 to 49 of a close are zero, and the highest bit of a result's code is zero since codes and close reasons run from 0 to 3 (interface specification, sections 3.3 and 3.4)"

# ---------------------------------------------------------------------------
# Scan, added after placement
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after placement"
