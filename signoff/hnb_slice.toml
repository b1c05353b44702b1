include = "signoff/hnb_slice.limits.toml"
design = "designs/hnb_slice.json"

[files]
synth = "build/hnb_slice/synth.v"
def = "build/hnb_slice/final.def"
gds = "build/hnb_slice/final.gds"

# PARTITION PINS
# The top side of every pin takes 60% of the period and the partition 40%.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hnb_slice_func.sdc"]

# The partition has no mode pin of its own, so BIST is timed as in function.
[[mode]]
name = "mbist"
sdc = ["constraints/hnb_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hnb_slice_shift.sdc"]

# MACROS
# The memories' abstracts are the router's copies, whose M4 supply bars stand 0.2 um back from the
# pins (flow/macro_lef.py); the layout was built and is checked against them.
[[macro]]
name = "fakeram7_256x32"
lef = "build/lef/fakeram7_256x32.lef"
model = ["tb/hnb_fault_pkg.sv", "tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/lef/fakeregfile_128x64.lef"
model = ["tb/hnb_fault_pkg.sv", "tb/macros/fakeregfile_128x64.sv"]

# The testbench runs the whole block, so the split's pool macro needs its model here too.
[[macro]]
name = "fakeram7_64x256"
lef = "build/lef/fakeram7_64x256.lef"
model = ["tb/hnb_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv"]

# UNREAD DESCRIPTOR BITS
[[allow]]
what = "unread_input"
names = ["desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[177]", "desc_data[179]", "desc_data[180]", "desc_data[181]", "desc_data[182]", "desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]", "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]"]
reason = "the slice rounds the highest x+y and the lowest x-y down to whole tiles, so their five low bits select nothing; bit 177 marks a patch's last descriptor for the top's patch count, and bits 191 to 179 are reserved and zero (Partition links, Descriptor word)"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after placement, and scan_en low keeps every scan flop and clock gate functional"

# COVERAGE
[[coverage.exclude]]
module = "hnb_lane"
text = ["table_land_macro ? tail_rdata[TAILS-1]"]
reason = "with eight lanes a slice TAILS is 1, so table_land_macro is loaded with TAILS == 2, which is false, and no second tail macro exists to be chosen"
