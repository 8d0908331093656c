# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_finder_low_power/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ring_finder_low_power/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ring_finder_low_power/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ring_finder_low_power/mbist.sdc"]
