# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_scorer_100mhz/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ring_scorer_100mhz/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ring_scorer_100mhz/scan_capture.sdc"]
