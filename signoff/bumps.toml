# Sign-off feed points, written by flow/bump_sources.py from flow/bumps.csv
# (VDD straps lie on the low side of each bump centre, VSS on the high side)

[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 21.0, 19.0], ["M9", 21.0, 25.0], ["M9", 21.0, 31.0], ["M9", 121.0, 19.0], ["M9", 121.0, 25.0], ["M9", 121.0, 31.0], ["M9", 71.0, 69.0], ["M9", 71.0, 75.0], ["M9", 71.0, 81.0], ["M9", 171.0, 69.0], ["M9", 171.0, 75.0], ["M9", 171.0, 81.0], ["M9", 21.0, 119.0], ["M9", 21.0, 125.0], ["M9", 21.0, 131.0], ["M9", 121.0, 119.0], ["M9", 121.0, 125.0], ["M9", 121.0, 131.0], ["M9", 71.0, 169.0], ["M9", 71.0, 175.0], ["M9", 71.0, 181.0], ["M9", 171.0, 169.0], ["M9", 171.0, 175.0], ["M9", 171.0, 181.0]]
sources.VSS = [["M9", 79.0, 19.0], ["M9", 79.0, 25.0], ["M9", 79.0, 31.0], ["M9", 179.0, 19.0], ["M9", 179.0, 25.0], ["M9", 179.0, 31.0], ["M9", 29.0, 69.0], ["M9", 29.0, 75.0], ["M9", 29.0, 81.0], ["M9", 129.0, 69.0], ["M9", 129.0, 75.0], ["M9", 129.0, 81.0], ["M9", 79.0, 119.0], ["M9", 79.0, 125.0], ["M9", 79.0, 131.0], ["M9", 179.0, 119.0], ["M9", 179.0, 125.0], ["M9", 179.0, 131.0], ["M9", 29.0, 169.0], ["M9", 29.0, 175.0], ["M9", 29.0, 181.0], ["M9", 129.0, 169.0], ["M9", 129.0, 175.0], ["M9", 129.0, 181.0]]
