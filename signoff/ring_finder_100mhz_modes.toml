# MODES
[[mode]]
name = "func"
sdc = ["constraints/ring_finder_100mhz/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/ring_finder_100mhz/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/ring_finder_100mhz/scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ring_finder_100mhz/mbist.sdc"]
