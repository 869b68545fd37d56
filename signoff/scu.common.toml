# Surfbird-SCU sign-off settings of the 1 GHz closed block and its Vt recovery ECO
include = ["signoff/scu.shared.toml"]
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/scu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scu_shift.sdc"]

# Scan ports in functional mode, where scan_en is held low: the ring chain has half its
# period outside, the core chains half of theirs
[[timing.port]]
name = ["scan_in[16]", "scan_out[16]"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
