# Sign-off feed points, written by flow/bump_sources.py from flow/bumps.csv
# (VDD straps lie on the low side of each bump centre, VSS on the high side)

[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 21.9, 19.0], ["M9", 21.9, 25.0], ["M9", 21.9, 31.0], ["M9", 121.9, 19.0], ["M9", 121.9, 25.0], ["M9", 121.9, 31.0], ["M9", 221.9, 19.0], ["M9", 221.9, 25.0], ["M9", 221.9, 31.0], ["M9", 71.9, 69.0], ["M9", 71.9, 75.0], ["M9", 71.9, 81.0], ["M9", 171.9, 69.0], ["M9", 171.9, 75.0], ["M9", 171.9, 81.0], ["M9", 21.9, 119.0], ["M9", 21.9, 125.0], ["M9", 21.9, 131.0], ["M9", 121.9, 119.0], ["M9", 121.9, 125.0], ["M9", 121.9, 131.0], ["M9", 221.9, 119.0], ["M9", 221.9, 125.0], ["M9", 221.9, 131.0], ["M9", 71.9, 169.0], ["M9", 71.9, 175.0], ["M9", 71.9, 181.0], ["M9", 171.9, 169.0], ["M9", 171.9, 175.0], ["M9", 171.9, 181.0], ["M9", 21.9, 219.0], ["M9", 21.9, 225.0], ["M9", 21.9, 231.0], ["M9", 121.9, 219.0], ["M9", 121.9, 225.0], ["M9", 121.9, 231.0], ["M9", 221.9, 219.0], ["M9", 221.9, 225.0], ["M9", 221.9, 231.0]]
sources.VSS = [["M9", 78.1, 19.0], ["M9", 78.1, 25.0], ["M9", 78.1, 31.0], ["M9", 178.1, 19.0], ["M9", 178.1, 25.0], ["M9", 178.1, 31.0], ["M9", 28.1, 69.0], ["M9", 28.1, 75.0], ["M9", 28.1, 81.0], ["M9", 128.1, 69.0], ["M9", 128.1, 75.0], ["M9", 128.1, 81.0], ["M9", 228.1, 69.0], ["M9", 228.1, 75.0], ["M9", 228.1, 81.0], ["M9", 78.1, 119.0], ["M9", 78.1, 125.0], ["M9", 78.1, 131.0], ["M9", 178.1, 119.0], ["M9", 178.1, 125.0], ["M9", 178.1, 131.0], ["M9", 28.1, 169.0], ["M9", 28.1, 175.0], ["M9", 28.1, 181.0], ["M9", 128.1, 169.0], ["M9", 128.1, 175.0], ["M9", 128.1, 181.0], ["M9", 228.1, 169.0], ["M9", 228.1, 175.0], ["M9", 228.1, 181.0], ["M9", 78.1, 219.0], ["M9", 78.1, 225.0], ["M9", 78.1, 231.0], ["M9", 178.1, 219.0], ["M9", 178.1, 225.0], ["M9", 178.1, 231.0]]
