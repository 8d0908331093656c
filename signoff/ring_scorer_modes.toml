# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_scorer/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ring_scorer/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ring_scorer/scan_capture.sdc"]
