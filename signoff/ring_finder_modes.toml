# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_finder/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ring_finder/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ring_finder/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ring_finder/mbist.sdc"]
