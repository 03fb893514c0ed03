# Sign-off feed points, written by flow/bump_sources.py from flow/bumps.csv
# (VDD straps lie on the low side of each bump centre, VSS on the high side)

[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 23.4, 19.0], ["M9", 23.4, 25.0], ["M9", 23.4, 31.0], ["M9", 123.4, 19.0], ["M9", 123.4, 25.0], ["M9", 123.4, 31.0], ["M9", 223.4, 19.0], ["M9", 223.4, 25.0], ["M9", 223.4, 31.0], ["M9", 73.4, 69.0], ["M9", 73.4, 75.0], ["M9", 73.4, 81.0], ["M9", 173.4, 69.0], ["M9", 173.4, 75.0], ["M9", 173.4, 81.0], ["M9", 23.4, 119.0], ["M9", 23.4, 125.0], ["M9", 23.4, 131.0], ["M9", 123.4, 119.0], ["M9", 123.4, 125.0], ["M9", 123.4, 131.0], ["M9", 223.4, 119.0], ["M9", 223.4, 125.0], ["M9", 223.4, 131.0], ["M9", 73.4, 169.0], ["M9", 73.4, 175.0], ["M9", 73.4, 181.0], ["M9", 173.4, 169.0], ["M9", 173.4, 175.0], ["M9", 173.4, 181.0], ["M9", 23.4, 219.0], ["M9", 23.4, 225.0], ["M9", 23.4, 231.0], ["M9", 123.4, 219.0], ["M9", 123.4, 225.0], ["M9", 123.4, 231.0], ["M9", 223.4, 219.0], ["M9", 223.4, 225.0], ["M9", 223.4, 231.0]]
sources.VSS = [["M9", 76.6, 19.0], ["M9", 76.6, 25.0], ["M9", 76.6, 31.0], ["M9", 176.6, 19.0], ["M9", 176.6, 25.0], ["M9", 176.6, 31.0], ["M9", 26.6, 69.0], ["M9", 26.6, 75.0], ["M9", 26.6, 81.0], ["M9", 126.6, 69.0], ["M9", 126.6, 75.0], ["M9", 126.6, 81.0], ["M9", 226.6, 69.0], ["M9", 226.6, 75.0], ["M9", 226.6, 81.0], ["M9", 76.6, 119.0], ["M9", 76.6, 125.0], ["M9", 76.6, 131.0], ["M9", 176.6, 119.0], ["M9", 176.6, 125.0], ["M9", 176.6, 131.0], ["M9", 26.6, 169.0], ["M9", 26.6, 175.0], ["M9", 26.6, 181.0], ["M9", 126.6, 169.0], ["M9", 126.6, 175.0], ["M9", 126.6, 181.0], ["M9", 226.6, 169.0], ["M9", 226.6, 175.0], ["M9", 226.6, 181.0], ["M9", 76.6, 219.0], ["M9", 76.6, 225.0], ["M9", 76.6, 231.0], ["M9", 176.6, 219.0], ["M9", 176.6, 225.0], ["M9", 176.6, 231.0]]
