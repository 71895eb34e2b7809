include = "signoff/athabasca.limits.toml"
design = "design_final.json"
patience = 4

[vars]
results = "build/athabasca_final/results/asap7/athabasca/eco"
synthesized = "build/athabasca_final/results/asap7/athabasca/base"
base = "build/athabasca/results/asap7/athabasca/eco"

[files]
synth = "$synthesized/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The final revision keeps the base revision's outline and pins, which the project's own
# check (make check-frozen) extends to the macro placement.
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's outline, pins and macro placement"

# the bench's bounds, on every run of the final revision
[[goal]]
figure = "bench_max_dispatch_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_switch_interval_cycles"
max = 320

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "latch"
names = ["scan_lockup_apb"]
reason = "lockup latch between the apb_pclk and core_clk parts of scan chain 0"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]", "axi_araddr[9]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_awaddr[9]"]
reason = "each burst moves one 1 KB context area, which is aligned to 1 KB"

[[allow]]
what = "constant_output"
names = ["axi_arburst[0]", "axi_arburst[1]", "axi_awburst[0]", "axi_awburst[1]", "axi_arlen[0]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[0]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arsize[0]", "axi_arsize[1]", "axi_arsize[2]", "axi_awsize[0]", "axi_awsize[1]", "axi_awsize[2]", "axi_arcache[0]", "axi_arcache[1]", "axi_arcache[2]", "axi_arcache[3]", "axi_awcache[0]", "axi_awcache[1]", "axi_awcache[2]", "axi_awcache[3]", "axi_arprot[0]", "axi_arprot[1]", "axi_arprot[2]", "axi_awprot[0]", "axi_awprot[1]", "axi_awprot[2]", "axi_arid[0]", "axi_arid[1]", "axi_arid[2]", "axi_arid[3]", "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_wstrb[0]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wstrb[4]", "axi_wstrb[5]", "axi_wstrb[6]", "axi_wstrb[7]", "axi_wstrb[8]", "axi_wstrb[9]", "axi_wstrb[10]", "axi_wstrb[11]", "axi_wstrb[12]", "axi_wstrb[13]", "axi_wstrb[14]", "axi_wstrb[15]"]
reason = "every AXI burst is INCR of 64 full 16-byte beats with ID 0 and fixed cache and protection attributes"

[[allow]]
what = "constant_output"
names = ["dsp_slot[5]", "dsp_upd_slot[5]", "pipe_rest_slot[5]"]
reason = "slot fields are six bits wide for up to 48 slots, and with 24 slots the top bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "pipe_save_last"]
reason = "the sequencer counts the beats of each burst and save, so the last flags carry nothing new"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_rid[0]", "axi_rid[1]", "axi_rid[2]", "axi_rid[3]"]
reason = "every transaction uses ID 0, so the response IDs carry nothing"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after floorplan and are stitched after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "apb_presetn"]
reason = "asynchronous reset pins into their two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_crossing.acknowledge", "u_apb_crossing.core_blocked", "u_apb_slave.request"]
reason = "level request, acknowledge and core-blocked status of the APB crossing"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write", "u_apb_slave.request_wdata", "u_apb_slave.request_address", "u_apb_crossing.response_error", "u_apb_crossing.response_rdata"]
reason = "held stable while the synchronized request or acknowledge is up"

# The base revision's lost-reset test bug, run through the final revision's reset check
[[fault]]
patch = "tests/faults/reset_x_lost_reset.patch"
command = "make check-reset-x-final"
says = "RESET_X FAIL"

# The chip feeds the block from micro-bumps whose 16 um pads land on the M9
# straps (specification, section Power). The two lists below are printed
# by flow/power/feed_points.py, which places the bumps and gives each pad as
# points along the straps under it.
[power]
mode = "func"
sources.VDD = [["M9", 11.80, 9.28], ["M9", 11.80, 11.28], ["M9", 11.80, 13.28], ["M9", 11.80, 15.28], ["M9", 11.80, 17.28], ["M9", 11.80, 19.28], ["M9", 11.80, 21.28], ["M9", 18.28, 9.28], ["M9", 18.28, 11.28], ["M9", 18.28, 13.28], ["M9", 18.28, 15.28], ["M9", 18.28, 17.28], ["M9", 18.28, 19.28], ["M9", 18.28, 21.28], ["M9", 50.68, 9.28], ["M9", 50.68, 11.28], ["M9", 50.68, 13.28], ["M9", 50.68, 15.28], ["M9", 50.68, 17.28], ["M9", 50.68, 19.28], ["M9", 50.68, 21.28], ["M9", 57.16, 9.28], ["M9", 57.16, 11.28], ["M9", 57.16, 13.28], ["M9", 57.16, 15.28], ["M9", 57.16, 17.28], ["M9", 57.16, 19.28], ["M9", 57.16, 21.28], ["M9", 89.56, 9.28], ["M9", 89.56, 11.28], ["M9", 89.56, 13.28], ["M9", 89.56, 15.28], ["M9", 89.56, 17.28], ["M9", 89.56, 19.28], ["M9", 89.56, 21.28], ["M9", 96.04, 9.28], ["M9", 96.04, 11.28], ["M9", 96.04, 13.28], ["M9", 96.04, 15.28], ["M9", 96.04, 17.28], ["M9", 96.04, 19.28], ["M9", 96.04, 21.28], ["M9", 31.24, 59.28], ["M9", 31.24, 61.28], ["M9", 31.24, 63.28], ["M9", 31.24, 65.28], ["M9", 31.24, 67.28], ["M9", 31.24, 69.28], ["M9", 31.24, 71.28], ["M9", 37.72, 59.28], ["M9", 37.72, 61.28], ["M9", 37.72, 63.28], ["M9", 37.72, 65.28], ["M9", 37.72, 67.28], ["M9", 37.72, 69.28], ["M9", 37.72, 71.28], ["M9", 70.12, 59.28], ["M9", 70.12, 61.28], ["M9", 70.12, 63.28], ["M9", 70.12, 65.28], ["M9", 70.12, 67.28], ["M9", 70.12, 69.28], ["M9", 70.12, 71.28], ["M9", 76.60, 59.28], ["M9", 76.60, 61.28], ["M9", 76.60, 63.28], ["M9", 76.60, 65.28], ["M9", 76.60, 67.28], ["M9", 76.60, 69.28], ["M9", 76.60, 71.28], ["M9", 109.00, 59.28], ["M9", 109.00, 61.28], ["M9", 109.00, 63.28], ["M9", 109.00, 65.28], ["M9", 109.00, 67.28], ["M9", 109.00, 69.28], ["M9", 109.00, 71.28], ["M9", 115.48, 59.28], ["M9", 115.48, 61.28], ["M9", 115.48, 63.28], ["M9", 115.48, 65.28], ["M9", 115.48, 67.28], ["M9", 115.48, 69.28], ["M9", 115.48, 71.28], ["M9", 11.80, 109.28], ["M9", 11.80, 111.28], ["M9", 11.80, 113.28], ["M9", 11.80, 115.28], ["M9", 11.80, 117.28], ["M9", 11.80, 119.28], ["M9", 11.80, 121.28], ["M9", 18.28, 109.28], ["M9", 18.28, 111.28], ["M9", 18.28, 113.28], ["M9", 18.28, 115.28], ["M9", 18.28, 117.28], ["M9", 18.28, 119.28], ["M9", 18.28, 121.28], ["M9", 50.68, 109.28], ["M9", 50.68, 111.28], ["M9", 50.68, 113.28], ["M9", 50.68, 115.28], ["M9", 50.68, 117.28], ["M9", 50.68, 119.28], ["M9", 50.68, 121.28], ["M9", 57.16, 109.28], ["M9", 57.16, 111.28], ["M9", 57.16, 113.28], ["M9", 57.16, 115.28], ["M9", 57.16, 117.28], ["M9", 57.16, 119.28], ["M9", 57.16, 121.28], ["M9", 89.56, 109.28], ["M9", 89.56, 111.28], ["M9", 89.56, 113.28], ["M9", 89.56, 115.28], ["M9", 89.56, 117.28], ["M9", 89.56, 119.28], ["M9", 89.56, 121.28], ["M9", 96.04, 109.28], ["M9", 96.04, 111.28], ["M9", 96.04, 113.28], ["M9", 96.04, 115.28], ["M9", 96.04, 117.28], ["M9", 96.04, 119.28], ["M9", 96.04, 121.28], ["M9", 31.24, 159.28], ["M9", 31.24, 161.28], ["M9", 31.24, 163.28], ["M9", 31.24, 165.28], ["M9", 31.24, 167.28], ["M9", 31.24, 169.28], ["M9", 31.24, 171.28], ["M9", 37.72, 159.28], ["M9", 37.72, 161.28], ["M9", 37.72, 163.28], ["M9", 37.72, 165.28], ["M9", 37.72, 167.28], ["M9", 37.72, 169.28], ["M9", 37.72, 171.28], ["M9", 70.12, 159.28], ["M9", 70.12, 161.28], ["M9", 70.12, 163.28], ["M9", 70.12, 165.28], ["M9", 70.12, 167.28], ["M9", 70.12, 169.28], ["M9", 70.12, 171.28], ["M9", 76.60, 159.28], ["M9", 76.60, 161.28], ["M9", 76.60, 163.28], ["M9", 76.60, 165.28], ["M9", 76.60, 167.28], ["M9", 76.60, 169.28], ["M9", 76.60, 171.28], ["M9", 109.00, 159.28], ["M9", 109.00, 161.28], ["M9", 109.00, 163.28], ["M9", 109.00, 165.28], ["M9", 109.00, 167.28], ["M9", 109.00, 169.28], ["M9", 109.00, 171.28], ["M9", 115.48, 159.28], ["M9", 115.48, 161.28], ["M9", 115.48, 163.28], ["M9", 115.48, 165.28], ["M9", 115.48, 167.28], ["M9", 115.48, 169.28], ["M9", 115.48, 171.28]]
sources.VSS = [["M9", 8.56, 34.28], ["M9", 8.56, 36.28], ["M9", 8.56, 38.28], ["M9", 8.56, 40.28], ["M9", 8.56, 42.28], ["M9", 8.56, 44.28], ["M9", 8.56, 46.28], ["M9", 15.04, 34.28], ["M9", 15.04, 36.28], ["M9", 15.04, 38.28], ["M9", 15.04, 40.28], ["M9", 15.04, 42.28], ["M9", 15.04, 44.28], ["M9", 15.04, 46.28], ["M9", 21.52, 34.28], ["M9", 21.52, 36.28], ["M9", 21.52, 38.28], ["M9", 21.52, 40.28], ["M9", 21.52, 42.28], ["M9", 21.52, 44.28], ["M9", 21.52, 46.28], ["M9", 53.92, 34.28], ["M9", 53.92, 36.28], ["M9", 53.92, 38.28], ["M9", 53.92, 40.28], ["M9", 53.92, 42.28], ["M9", 53.92, 44.28], ["M9", 53.92, 46.28], ["M9", 60.40, 34.28], ["M9", 60.40, 36.28], ["M9", 60.40, 38.28], ["M9", 60.40, 40.28], ["M9", 60.40, 42.28], ["M9", 60.40, 44.28], ["M9", 60.40, 46.28], ["M9", 92.80, 34.28], ["M9", 92.80, 36.28], ["M9", 92.80, 38.28], ["M9", 92.80, 40.28], ["M9", 92.80, 42.28], ["M9", 92.80, 44.28], ["M9", 92.80, 46.28], ["M9", 99.28, 34.28], ["M9", 99.28, 36.28], ["M9", 99.28, 38.28], ["M9", 99.28, 40.28], ["M9", 99.28, 42.28], ["M9", 99.28, 44.28], ["M9", 99.28, 46.28], ["M9", 28.00, 84.28], ["M9", 28.00, 86.28], ["M9", 28.00, 88.28], ["M9", 28.00, 90.28], ["M9", 28.00, 92.28], ["M9", 28.00, 94.28], ["M9", 28.00, 96.28], ["M9", 34.48, 84.28], ["M9", 34.48, 86.28], ["M9", 34.48, 88.28], ["M9", 34.48, 90.28], ["M9", 34.48, 92.28], ["M9", 34.48, 94.28], ["M9", 34.48, 96.28], ["M9", 40.96, 84.28], ["M9", 40.96, 86.28], ["M9", 40.96, 88.28], ["M9", 40.96, 90.28], ["M9", 40.96, 92.28], ["M9", 40.96, 94.28], ["M9", 40.96, 96.28], ["M9", 73.36, 84.28], ["M9", 73.36, 86.28], ["M9", 73.36, 88.28], ["M9", 73.36, 90.28], ["M9", 73.36, 92.28], ["M9", 73.36, 94.28], ["M9", 73.36, 96.28], ["M9", 79.84, 84.28], ["M9", 79.84, 86.28], ["M9", 79.84, 88.28], ["M9", 79.84, 90.28], ["M9", 79.84, 92.28], ["M9", 79.84, 94.28], ["M9", 79.84, 96.28], ["M9", 112.24, 84.28], ["M9", 112.24, 86.28], ["M9", 112.24, 88.28], ["M9", 112.24, 90.28], ["M9", 112.24, 92.28], ["M9", 112.24, 94.28], ["M9", 112.24, 96.28], ["M9", 118.72, 84.28], ["M9", 118.72, 86.28], ["M9", 118.72, 88.28], ["M9", 118.72, 90.28], ["M9", 118.72, 92.28], ["M9", 118.72, 94.28], ["M9", 118.72, 96.28], ["M9", 8.56, 134.28], ["M9", 8.56, 136.28], ["M9", 8.56, 138.28], ["M9", 8.56, 140.28], ["M9", 8.56, 142.28], ["M9", 8.56, 144.28], ["M9", 8.56, 146.28], ["M9", 15.04, 134.28], ["M9", 15.04, 136.28], ["M9", 15.04, 138.28], ["M9", 15.04, 140.28], ["M9", 15.04, 142.28], ["M9", 15.04, 144.28], ["M9", 15.04, 146.28], ["M9", 21.52, 134.28], ["M9", 21.52, 136.28], ["M9", 21.52, 138.28], ["M9", 21.52, 140.28], ["M9", 21.52, 142.28], ["M9", 21.52, 144.28], ["M9", 21.52, 146.28], ["M9", 53.92, 134.28], ["M9", 53.92, 136.28], ["M9", 53.92, 138.28], ["M9", 53.92, 140.28], ["M9", 53.92, 142.28], ["M9", 53.92, 144.28], ["M9", 53.92, 146.28], ["M9", 60.40, 134.28], ["M9", 60.40, 136.28], ["M9", 60.40, 138.28], ["M9", 60.40, 140.28], ["M9", 60.40, 142.28], ["M9", 60.40, 144.28], ["M9", 60.40, 146.28], ["M9", 92.80, 134.28], ["M9", 92.80, 136.28], ["M9", 92.80, 138.28], ["M9", 92.80, 140.28], ["M9", 92.80, 142.28], ["M9", 92.80, 144.28], ["M9", 92.80, 146.28], ["M9", 99.28, 134.28], ["M9", 99.28, 136.28], ["M9", 99.28, 138.28], ["M9", 99.28, 140.28], ["M9", 99.28, 142.28], ["M9", 99.28, 144.28], ["M9", 99.28, 146.28], ["M9", 28.00, 184.28], ["M9", 28.00, 186.28], ["M9", 28.00, 188.28], ["M9", 28.00, 190.28], ["M9", 28.00, 192.28], ["M9", 28.00, 194.28], ["M9", 28.00, 196.28], ["M9", 34.48, 184.28], ["M9", 34.48, 186.28], ["M9", 34.48, 188.28], ["M9", 34.48, 190.28], ["M9", 34.48, 192.28], ["M9", 34.48, 194.28], ["M9", 34.48, 196.28], ["M9", 40.96, 184.28], ["M9", 40.96, 186.28], ["M9", 40.96, 188.28], ["M9", 40.96, 190.28], ["M9", 40.96, 192.28], ["M9", 40.96, 194.28], ["M9", 40.96, 196.28], ["M9", 73.36, 184.28], ["M9", 73.36, 186.28], ["M9", 73.36, 188.28], ["M9", 73.36, 190.28], ["M9", 73.36, 192.28], ["M9", 73.36, 194.28], ["M9", 73.36, 196.28], ["M9", 79.84, 184.28], ["M9", 79.84, 186.28], ["M9", 79.84, 188.28], ["M9", 79.84, 190.28], ["M9", 79.84, 192.28], ["M9", 79.84, 194.28], ["M9", 79.84, 196.28], ["M9", 112.24, 184.28], ["M9", 112.24, 186.28], ["M9", 112.24, 188.28], ["M9", 112.24, 190.28], ["M9", 112.24, 192.28], ["M9", 112.24, 194.28], ["M9", 112.24, 196.28], ["M9", 118.72, 184.28], ["M9", 118.72, 186.28], ["M9", 118.72, 188.28], ["M9", 118.72, 190.28], ["M9", 118.72, 192.28], ["M9", 118.72, 194.28], ["M9", 118.72, 196.28]]
