# Gilia-ACQ block, flat, one level
include = ["signoff/gilia_acq.limits.toml", "signoff/gilia_acq_sources.toml"]
design = "design.json"
patience = 4

# The database under judgement; -D database=4_place judges an earlier stage while working
[vars]
database = "final"

[files]
synth = "build/gilia_acq/1_synth.v"
odb = "build/gilia_acq/$database.odb"
gds = "build/gilia_acq/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gilia_acq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gilia_acq_shift.sdc"]

# Scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports, and the flow swaps in scan flops and stitches eight chains after global placement"

# Yosys flattens the FFT's unpacked register arrays with another index order, so their registers
# keep no name that pairs with the RTL; what they feed is checked through the random runs
[[retimed]]
registers = ["u_fft.x_re*", "u_fft.x_im*", "u_fft.even_re*", "u_fft.even_im*", "u_fft.abs_re_q*", "u_fft.abs_im_q*"]
reason = "synthesis renames the bits of the FFT's unpacked register arrays (x, even and abs), so none pairs by name with the RTL; the random runs cover what they feed"
