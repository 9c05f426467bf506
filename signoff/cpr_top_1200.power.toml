# Feed points of the supply mesh under the bumps, 38.4 um apart on each rail, written by
# scripts/power_sources.py from the supply grid of cpr_top's final layout; do not edit

[power]
sources.VDD = [
  ["M9", 9.654, 6.940],
  ["M9", 9.654, 10.940],
  ["M9", 9.654, 14.940],
  ["M9", 9.654, 18.940],
  ["M9", 9.654, 22.940],
  ["M9", 9.654, 45.340],
  ["M9", 9.654, 49.340],
  ["M9", 9.654, 53.340],
  ["M9", 9.654, 57.340],
  ["M9", 9.654, 61.340],
  ["M9", 9.654, 83.740],
  ["M9", 9.654, 87.740],
  ["M9", 9.654, 91.740],
  ["M9", 9.654, 95.740],
  ["M9", 9.654, 99.740],
  ["M9", 9.654, 122.140],
  ["M9", 9.654, 126.140],
  ["M9", 9.654, 130.140],
  ["M9", 9.654, 134.140],
  ["M9", 9.654, 138.140],
  ["M9", 9.654, 160.540],
  ["M9", 9.654, 164.540],
  ["M9", 9.654, 168.540],
  ["M9", 9.654, 172.540],
  ["M9", 9.654, 176.540],
  ["M9", 9.654, 198.940],
  ["M9", 9.654, 202.940],
  ["M9", 9.654, 206.940],
  ["M9", 9.654, 210.940],
  ["M9", 9.654, 214.940],
  ["M9", 9.654, 237.340],
  ["M9", 9.654, 241.340],
  ["M9", 9.654, 245.340],
  ["M9", 9.654, 249.340],
  ["M9", 9.654, 253.340],
  ["M9", 48.054, 6.940],
  ["M9", 48.054, 10.940],
  ["M9", 48.054, 14.940],
  ["M9", 48.054, 18.940],
  ["M9", 48.054, 22.940],
  ["M9", 48.054, 45.340],
  ["M9", 48.054, 49.340],
  ["M9", 48.054, 53.340],
  ["M9", 48.054, 57.340],
  ["M9", 48.054, 61.340],
  ["M9", 48.054, 83.740],
  ["M9", 48.054, 87.740],
  ["M9", 48.054, 91.740],
  ["M9", 48.054, 95.740],
  ["M9", 48.054, 99.740],
  ["M9", 48.054, 122.140],
  ["M9", 48.054, 126.140],
  ["M9", 48.054, 130.140],
  ["M9", 48.054, 134.140],
  ["M9", 48.054, 138.140],
  ["M9", 48.054, 160.540],
  ["M9", 48.054, 164.540],
  ["M9", 48.054, 168.540],
  ["M9", 48.054, 172.540],
  ["M9", 48.054, 176.540],
  ["M9", 48.054, 198.940],
  ["M9", 48.054, 202.940],
  ["M9", 48.054, 206.940],
  ["M9", 48.054, 210.940],
  ["M9", 48.054, 214.940],
  ["M9", 48.054, 237.340],
  ["M9", 48.054, 241.340],
  ["M9", 48.054, 245.340],
  ["M9", 48.054, 249.340],
  ["M9", 48.054, 253.340],
  ["M9", 86.454, 6.940],
  ["M9", 86.454, 10.940],
  ["M9", 86.454, 14.940],
  ["M9", 86.454, 18.940],
  ["M9", 86.454, 22.940],
  ["M9", 86.454, 45.340],
  ["M9", 86.454, 49.340],
  ["M9", 86.454, 53.340],
  ["M9", 86.454, 57.340],
  ["M9", 86.454, 61.340],
  ["M9", 86.454, 83.740],
  ["M9", 86.454, 87.740],
  ["M9", 86.454, 91.740],
  ["M9", 86.454, 95.740],
  ["M9", 86.454, 99.740],
  ["M9", 86.454, 122.140],
  ["M9", 86.454, 126.140],
  ["M9", 86.454, 130.140],
  ["M9", 86.454, 134.140],
  ["M9", 86.454, 138.140],
  ["M9", 86.454, 160.540],
  ["M9", 86.454, 164.540],
  ["M9", 86.454, 168.540],
  ["M9", 86.454, 172.540],
  ["M9", 86.454, 176.540],
  ["M9", 86.454, 198.940],
  ["M9", 86.454, 202.940],
  ["M9", 86.454, 206.940],
  ["M9", 86.454, 210.940],
  ["M9", 86.454, 214.940],
  ["M9", 86.454, 237.340],
  ["M9", 86.454, 241.340],
  ["M9", 86.454, 245.340],
  ["M9", 86.454, 249.340],
  ["M9", 86.454, 253.340],
  ["M9", 124.854, 6.940],
  ["M9", 124.854, 10.940],
  ["M9", 124.854, 14.940],
  ["M9", 124.854, 18.940],
  ["M9", 124.854, 22.940],
  ["M9", 124.854, 45.340],
  ["M9", 124.854, 49.340],
  ["M9", 124.854, 53.340],
  ["M9", 124.854, 57.340],
  ["M9", 124.854, 61.340],
  ["M9", 124.854, 83.740],
  ["M9", 124.854, 87.740],
  ["M9", 124.854, 91.740],
  ["M9", 124.854, 95.740],
  ["M9", 124.854, 99.740],
  ["M9", 124.854, 122.140],
  ["M9", 124.854, 126.140],
  ["M9", 124.854, 130.140],
  ["M9", 124.854, 134.140],
  ["M9", 124.854, 138.140],
  ["M9", 124.854, 160.540],
  ["M9", 124.854, 164.540],
  ["M9", 124.854, 168.540],
  ["M9", 124.854, 172.540],
  ["M9", 124.854, 176.540],
  ["M9", 124.854, 198.940],
  ["M9", 124.854, 202.940],
  ["M9", 124.854, 206.940],
  ["M9", 124.854, 210.940],
  ["M9", 124.854, 214.940],
  ["M9", 124.854, 237.340],
  ["M9", 124.854, 241.340],
  ["M9", 124.854, 245.340],
  ["M9", 124.854, 249.340],
  ["M9", 124.854, 253.340],
  ["M9", 163.254, 6.940],
  ["M9", 163.254, 10.940],
  ["M9", 163.254, 14.940],
  ["M9", 163.254, 18.940],
  ["M9", 163.254, 22.940],
  ["M9", 163.254, 45.340],
  ["M9", 163.254, 49.340],
  ["M9", 163.254, 53.340],
  ["M9", 163.254, 57.340],
  ["M9", 163.254, 61.340],
  ["M9", 163.254, 83.740],
  ["M9", 163.254, 87.740],
  ["M9", 163.254, 91.740],
  ["M9", 163.254, 95.740],
  ["M9", 163.254, 99.740],
  ["M9", 163.254, 122.140],
  ["M9", 163.254, 126.140],
  ["M9", 163.254, 130.140],
  ["M9", 163.254, 134.140],
  ["M9", 163.254, 138.140],
  ["M9", 163.254, 160.540],
  ["M9", 163.254, 164.540],
  ["M9", 163.254, 168.540],
  ["M9", 163.254, 172.540],
  ["M9", 163.254, 176.540],
  ["M9", 163.254, 198.940],
  ["M9", 163.254, 202.940],
  ["M9", 163.254, 206.940],
  ["M9", 163.254, 210.940],
  ["M9", 163.254, 214.940],
  ["M9", 163.254, 237.340],
  ["M9", 163.254, 241.340],
  ["M9", 163.254, 245.340],
  ["M9", 163.254, 249.340],
  ["M9", 163.254, 253.340],
  ["M9", 201.654, 6.940],
  ["M9", 201.654, 10.940],
  ["M9", 201.654, 14.940],
  ["M9", 201.654, 18.940],
  ["M9", 201.654, 22.940],
  ["M9", 201.654, 45.340],
  ["M9", 201.654, 49.340],
  ["M9", 201.654, 53.340],
  ["M9", 201.654, 57.340],
  ["M9", 201.654, 61.340],
  ["M9", 201.654, 83.740],
  ["M9", 201.654, 87.740],
  ["M9", 201.654, 91.740],
  ["M9", 201.654, 95.740],
  ["M9", 201.654, 99.740],
  ["M9", 201.654, 122.140],
  ["M9", 201.654, 126.140],
  ["M9", 201.654, 130.140],
  ["M9", 201.654, 134.140],
  ["M9", 201.654, 138.140],
  ["M9", 201.654, 160.540],
  ["M9", 201.654, 164.540],
  ["M9", 201.654, 168.540],
  ["M9", 201.654, 172.540],
  ["M9", 201.654, 176.540],
  ["M9", 201.654, 198.940],
  ["M9", 201.654, 202.940],
  ["M9", 201.654, 206.940],
  ["M9", 201.654, 210.940],
  ["M9", 201.654, 214.940],
  ["M9", 201.654, 237.340],
  ["M9", 201.654, 241.340],
  ["M9", 201.654, 245.340],
  ["M9", 201.654, 249.340],
  ["M9", 201.654, 253.340],
  ["M9", 240.054, 6.940],
  ["M9", 240.054, 10.940],
  ["M9", 240.054, 14.940],
  ["M9", 240.054, 18.940],
  ["M9", 240.054, 22.940],
  ["M9", 240.054, 45.340],
  ["M9", 240.054, 49.340],
  ["M9", 240.054, 53.340],
  ["M9", 240.054, 57.340],
  ["M9", 240.054, 61.340],
  ["M9", 240.054, 83.740],
  ["M9", 240.054, 87.740],
  ["M9", 240.054, 91.740],
  ["M9", 240.054, 95.740],
  ["M9", 240.054, 99.740],
  ["M9", 240.054, 122.140],
  ["M9", 240.054, 126.140],
  ["M9", 240.054, 130.140],
  ["M9", 240.054, 134.140],
  ["M9", 240.054, 138.140],
  ["M9", 240.054, 160.540],
  ["M9", 240.054, 164.540],
  ["M9", 240.054, 168.540],
  ["M9", 240.054, 172.540],
  ["M9", 240.054, 176.540],
  ["M9", 240.054, 198.940],
  ["M9", 240.054, 202.940],
  ["M9", 240.054, 206.940],
  ["M9", 240.054, 210.940],
  ["M9", 240.054, 214.940],
  ["M9", 240.054, 237.340],
  ["M9", 240.054, 241.340],
  ["M9", 240.054, 245.340],
  ["M9", 240.054, 249.340],
  ["M9", 240.054, 253.340],
  ["M9", 278.454, 6.940],
  ["M9", 278.454, 10.940],
  ["M9", 278.454, 14.940],
  ["M9", 278.454, 18.940],
  ["M9", 278.454, 22.940],
  ["M9", 278.454, 45.340],
  ["M9", 278.454, 49.340],
  ["M9", 278.454, 53.340],
  ["M9", 278.454, 57.340],
  ["M9", 278.454, 61.340],
  ["M9", 278.454, 83.740],
  ["M9", 278.454, 87.740],
  ["M9", 278.454, 91.740],
  ["M9", 278.454, 95.740],
  ["M9", 278.454, 99.740],
  ["M9", 278.454, 122.140],
  ["M9", 278.454, 126.140],
  ["M9", 278.454, 130.140],
  ["M9", 278.454, 134.140],
  ["M9", 278.454, 138.140],
  ["M9", 278.454, 160.540],
  ["M9", 278.454, 164.540],
  ["M9", 278.454, 168.540],
  ["M9", 278.454, 172.540],
  ["M9", 278.454, 176.540],
  ["M9", 278.454, 198.940],
  ["M9", 278.454, 202.940],
  ["M9", 278.454, 206.940],
  ["M9", 278.454, 210.940],
  ["M9", 278.454, 214.940],
  ["M9", 278.454, 237.340],
  ["M9", 278.454, 241.340],
  ["M9", 278.454, 245.340],
  ["M9", 278.454, 249.340],
  ["M9", 278.454, 253.340],
  ["M9", 316.854, 6.940],
  ["M9", 316.854, 10.940],
  ["M9", 316.854, 14.940],
  ["M9", 316.854, 18.940],
  ["M9", 316.854, 22.940],
  ["M9", 316.854, 45.340],
  ["M9", 316.854, 49.340],
  ["M9", 316.854, 53.340],
  ["M9", 316.854, 57.340],
  ["M9", 316.854, 61.340],
  ["M9", 316.854, 83.740],
  ["M9", 316.854, 87.740],
  ["M9", 316.854, 91.740],
  ["M9", 316.854, 95.740],
  ["M9", 316.854, 99.740],
  ["M9", 316.854, 122.140],
  ["M9", 316.854, 126.140],
  ["M9", 316.854, 130.140],
  ["M9", 316.854, 134.140],
  ["M9", 316.854, 138.140],
  ["M9", 316.854, 160.540],
  ["M9", 316.854, 164.540],
  ["M9", 316.854, 168.540],
  ["M9", 316.854, 172.540],
  ["M9", 316.854, 176.540],
  ["M9", 316.854, 198.940],
  ["M9", 316.854, 202.940],
  ["M9", 316.854, 206.940],
  ["M9", 316.854, 210.940],
  ["M9", 316.854, 214.940],
  ["M9", 316.854, 237.340],
  ["M9", 316.854, 241.340],
  ["M9", 316.854, 245.340],
  ["M9", 316.854, 249.340],
  ["M9", 316.854, 253.340],
  ["M9", 355.254, 6.940],
  ["M9", 355.254, 10.940],
  ["M9", 355.254, 14.940],
  ["M9", 355.254, 18.940],
  ["M9", 355.254, 22.940],
  ["M9", 355.254, 45.340],
  ["M9", 355.254, 49.340],
  ["M9", 355.254, 53.340],
  ["M9", 355.254, 57.340],
  ["M9", 355.254, 61.340],
  ["M9", 355.254, 83.740],
  ["M9", 355.254, 87.740],
  ["M9", 355.254, 91.740],
  ["M9", 355.254, 95.740],
  ["M9", 355.254, 99.740],
  ["M9", 355.254, 122.140],
  ["M9", 355.254, 126.140],
  ["M9", 355.254, 130.140],
  ["M9", 355.254, 134.140],
  ["M9", 355.254, 138.140],
  ["M9", 355.254, 160.540],
  ["M9", 355.254, 164.540],
  ["M9", 355.254, 168.540],
  ["M9", 355.254, 172.540],
  ["M9", 355.254, 176.540],
  ["M9", 355.254, 198.940],
  ["M9", 355.254, 202.940],
  ["M9", 355.254, 206.940],
  ["M9", 355.254, 210.940],
  ["M9", 355.254, 214.940],
  ["M9", 355.254, 237.340],
  ["M9", 355.254, 241.340],
  ["M9", 355.254, 245.340],
  ["M9", 355.254, 249.340],
  ["M9", 355.254, 253.340],
  ["M9", 393.654, 6.940],
  ["M9", 393.654, 10.940],
  ["M9", 393.654, 14.940],
  ["M9", 393.654, 18.940],
  ["M9", 393.654, 22.940],
  ["M9", 393.654, 45.340],
  ["M9", 393.654, 49.340],
  ["M9", 393.654, 53.340],
  ["M9", 393.654, 57.340],
  ["M9", 393.654, 61.340],
  ["M9", 393.654, 83.740],
  ["M9", 393.654, 87.740],
  ["M9", 393.654, 91.740],
  ["M9", 393.654, 95.740],
  ["M9", 393.654, 99.740],
  ["M9", 393.654, 122.140],
  ["M9", 393.654, 126.140],
  ["M9", 393.654, 130.140],
  ["M9", 393.654, 134.140],
  ["M9", 393.654, 138.140],
  ["M9", 393.654, 160.540],
  ["M9", 393.654, 164.540],
  ["M9", 393.654, 168.540],
  ["M9", 393.654, 172.540],
  ["M9", 393.654, 176.540],
  ["M9", 393.654, 198.940],
  ["M9", 393.654, 202.940],
  ["M9", 393.654, 206.940],
  ["M9", 393.654, 210.940],
  ["M9", 393.654, 214.940],
  ["M9", 393.654, 237.340],
  ["M9", 393.654, 241.340],
  ["M9", 393.654, 245.340],
  ["M9", 393.654, 249.340],
  ["M9", 393.654, 253.340],
  ["M9", 432.054, 6.940],
  ["M9", 432.054, 10.940],
  ["M9", 432.054, 14.940],
  ["M9", 432.054, 18.940],
  ["M9", 432.054, 22.940],
  ["M9", 432.054, 45.340],
  ["M9", 432.054, 49.340],
  ["M9", 432.054, 53.340],
  ["M9", 432.054, 57.340],
  ["M9", 432.054, 61.340],
  ["M9", 432.054, 83.740],
  ["M9", 432.054, 87.740],
  ["M9", 432.054, 91.740],
  ["M9", 432.054, 95.740],
  ["M9", 432.054, 99.740],
  ["M9", 432.054, 122.140],
  ["M9", 432.054, 126.140],
  ["M9", 432.054, 130.140],
  ["M9", 432.054, 134.140],
  ["M9", 432.054, 138.140],
  ["M9", 432.054, 160.540],
  ["M9", 432.054, 164.540],
  ["M9", 432.054, 168.540],
  ["M9", 432.054, 172.540],
  ["M9", 432.054, 176.540],
  ["M9", 432.054, 198.940],
  ["M9", 432.054, 202.940],
  ["M9", 432.054, 206.940],
  ["M9", 432.054, 210.940],
  ["M9", 432.054, 214.940],
  ["M9", 432.054, 237.340],
  ["M9", 432.054, 241.340],
  ["M9", 432.054, 245.340],
  ["M9", 432.054, 249.340],
  ["M9", 432.054, 253.340],
  ["M9", 470.454, 6.940],
  ["M9", 470.454, 10.940],
  ["M9", 470.454, 14.940],
  ["M9", 470.454, 18.940],
  ["M9", 470.454, 22.940],
  ["M9", 470.454, 45.340],
  ["M9", 470.454, 49.340],
  ["M9", 470.454, 53.340],
  ["M9", 470.454, 57.340],
  ["M9", 470.454, 61.340],
  ["M9", 470.454, 83.740],
  ["M9", 470.454, 87.740],
  ["M9", 470.454, 91.740],
  ["M9", 470.454, 95.740],
  ["M9", 470.454, 99.740],
  ["M9", 470.454, 122.140],
  ["M9", 470.454, 126.140],
  ["M9", 470.454, 130.140],
  ["M9", 470.454, 134.140],
  ["M9", 470.454, 138.140],
  ["M9", 470.454, 160.540],
  ["M9", 470.454, 164.540],
  ["M9", 470.454, 168.540],
  ["M9", 470.454, 172.540],
  ["M9", 470.454, 176.540],
  ["M9", 470.454, 198.940],
  ["M9", 470.454, 202.940],
  ["M9", 470.454, 206.940],
  ["M9", 470.454, 210.940],
  ["M9", 470.454, 214.940],
  ["M9", 470.454, 237.340],
  ["M9", 470.454, 241.340],
  ["M9", 470.454, 245.340],
  ["M9", 470.454, 249.340],
  ["M9", 470.454, 253.340],
]
sources.VSS = [
  ["M9", 32.054, 26.140],
  ["M9", 32.054, 30.140],
  ["M9", 32.054, 34.140],
  ["M9", 32.054, 38.140],
  ["M9", 32.054, 42.140],
  ["M9", 32.054, 64.540],
  ["M9", 32.054, 68.540],
  ["M9", 32.054, 72.540],
  ["M9", 32.054, 76.540],
  ["M9", 32.054, 80.540],
  ["M9", 32.054, 102.940],
  ["M9", 32.054, 106.940],
  ["M9", 32.054, 110.940],
  ["M9", 32.054, 114.940],
  ["M9", 32.054, 118.940],
  ["M9", 32.054, 141.340],
  ["M9", 32.054, 145.340],
  ["M9", 32.054, 149.340],
  ["M9", 32.054, 153.340],
  ["M9", 32.054, 157.340],
  ["M9", 32.054, 179.740],
  ["M9", 32.054, 183.740],
  ["M9", 32.054, 187.740],
  ["M9", 32.054, 191.740],
  ["M9", 32.054, 195.740],
  ["M9", 32.054, 218.140],
  ["M9", 32.054, 222.140],
  ["M9", 32.054, 226.140],
  ["M9", 32.054, 230.140],
  ["M9", 32.054, 234.140],
  ["M9", 70.454, 26.140],
  ["M9", 70.454, 30.140],
  ["M9", 70.454, 34.140],
  ["M9", 70.454, 38.140],
  ["M9", 70.454, 42.140],
  ["M9", 70.454, 64.540],
  ["M9", 70.454, 68.540],
  ["M9", 70.454, 72.540],
  ["M9", 70.454, 76.540],
  ["M9", 70.454, 80.540],
  ["M9", 70.454, 102.940],
  ["M9", 70.454, 106.940],
  ["M9", 70.454, 110.940],
  ["M9", 70.454, 114.940],
  ["M9", 70.454, 118.940],
  ["M9", 70.454, 141.340],
  ["M9", 70.454, 145.340],
  ["M9", 70.454, 149.340],
  ["M9", 70.454, 153.340],
  ["M9", 70.454, 157.340],
  ["M9", 70.454, 179.740],
  ["M9", 70.454, 183.740],
  ["M9", 70.454, 187.740],
  ["M9", 70.454, 191.740],
  ["M9", 70.454, 195.740],
  ["M9", 70.454, 218.140],
  ["M9", 70.454, 222.140],
  ["M9", 70.454, 226.140],
  ["M9", 70.454, 230.140],
  ["M9", 70.454, 234.140],
  ["M9", 108.854, 26.140],
  ["M9", 108.854, 30.140],
  ["M9", 108.854, 34.140],
  ["M9", 108.854, 38.140],
  ["M9", 108.854, 42.140],
  ["M9", 108.854, 64.540],
  ["M9", 108.854, 68.540],
  ["M9", 108.854, 72.540],
  ["M9", 108.854, 76.540],
  ["M9", 108.854, 80.540],
  ["M9", 108.854, 102.940],
  ["M9", 108.854, 106.940],
  ["M9", 108.854, 110.940],
  ["M9", 108.854, 114.940],
  ["M9", 108.854, 118.940],
  ["M9", 108.854, 141.340],
  ["M9", 108.854, 145.340],
  ["M9", 108.854, 149.340],
  ["M9", 108.854, 153.340],
  ["M9", 108.854, 157.340],
  ["M9", 108.854, 179.740],
  ["M9", 108.854, 183.740],
  ["M9", 108.854, 187.740],
  ["M9", 108.854, 191.740],
  ["M9", 108.854, 195.740],
  ["M9", 108.854, 218.140],
  ["M9", 108.854, 222.140],
  ["M9", 108.854, 226.140],
  ["M9", 108.854, 230.140],
  ["M9", 108.854, 234.140],
  ["M9", 147.254, 26.140],
  ["M9", 147.254, 30.140],
  ["M9", 147.254, 34.140],
  ["M9", 147.254, 38.140],
  ["M9", 147.254, 42.140],
  ["M9", 147.254, 64.540],
  ["M9", 147.254, 68.540],
  ["M9", 147.254, 72.540],
  ["M9", 147.254, 76.540],
  ["M9", 147.254, 80.540],
  ["M9", 147.254, 102.940],
  ["M9", 147.254, 106.940],
  ["M9", 147.254, 110.940],
  ["M9", 147.254, 114.940],
  ["M9", 147.254, 118.940],
  ["M9", 147.254, 141.340],
  ["M9", 147.254, 145.340],
  ["M9", 147.254, 149.340],
  ["M9", 147.254, 153.340],
  ["M9", 147.254, 157.340],
  ["M9", 147.254, 179.740],
  ["M9", 147.254, 183.740],
  ["M9", 147.254, 187.740],
  ["M9", 147.254, 191.740],
  ["M9", 147.254, 195.740],
  ["M9", 147.254, 218.140],
  ["M9", 147.254, 222.140],
  ["M9", 147.254, 226.140],
  ["M9", 147.254, 230.140],
  ["M9", 147.254, 234.140],
  ["M9", 185.654, 26.140],
  ["M9", 185.654, 30.140],
  ["M9", 185.654, 34.140],
  ["M9", 185.654, 38.140],
  ["M9", 185.654, 42.140],
  ["M9", 185.654, 64.540],
  ["M9", 185.654, 68.540],
  ["M9", 185.654, 72.540],
  ["M9", 185.654, 76.540],
  ["M9", 185.654, 80.540],
  ["M9", 185.654, 102.940],
  ["M9", 185.654, 106.940],
  ["M9", 185.654, 110.940],
  ["M9", 185.654, 114.940],
  ["M9", 185.654, 118.940],
  ["M9", 185.654, 141.340],
  ["M9", 185.654, 145.340],
  ["M9", 185.654, 149.340],
  ["M9", 185.654, 153.340],
  ["M9", 185.654, 157.340],
  ["M9", 185.654, 179.740],
  ["M9", 185.654, 183.740],
  ["M9", 185.654, 187.740],
  ["M9", 185.654, 191.740],
  ["M9", 185.654, 195.740],
  ["M9", 185.654, 218.140],
  ["M9", 185.654, 222.140],
  ["M9", 185.654, 226.140],
  ["M9", 185.654, 230.140],
  ["M9", 185.654, 234.140],
  ["M9", 224.054, 26.140],
  ["M9", 224.054, 30.140],
  ["M9", 224.054, 34.140],
  ["M9", 224.054, 38.140],
  ["M9", 224.054, 42.140],
  ["M9", 224.054, 64.540],
  ["M9", 224.054, 68.540],
  ["M9", 224.054, 72.540],
  ["M9", 224.054, 76.540],
  ["M9", 224.054, 80.540],
  ["M9", 224.054, 102.940],
  ["M9", 224.054, 106.940],
  ["M9", 224.054, 110.940],
  ["M9", 224.054, 114.940],
  ["M9", 224.054, 118.940],
  ["M9", 224.054, 141.340],
  ["M9", 224.054, 145.340],
  ["M9", 224.054, 149.340],
  ["M9", 224.054, 153.340],
  ["M9", 224.054, 157.340],
  ["M9", 224.054, 179.740],
  ["M9", 224.054, 183.740],
  ["M9", 224.054, 187.740],
  ["M9", 224.054, 191.740],
  ["M9", 224.054, 195.740],
  ["M9", 224.054, 218.140],
  ["M9", 224.054, 222.140],
  ["M9", 224.054, 226.140],
  ["M9", 224.054, 230.140],
  ["M9", 224.054, 234.140],
  ["M9", 262.454, 26.140],
  ["M9", 262.454, 30.140],
  ["M9", 262.454, 34.140],
  ["M9", 262.454, 38.140],
  ["M9", 262.454, 42.140],
  ["M9", 262.454, 64.540],
  ["M9", 262.454, 68.540],
  ["M9", 262.454, 72.540],
  ["M9", 262.454, 76.540],
  ["M9", 262.454, 80.540],
  ["M9", 262.454, 102.940],
  ["M9", 262.454, 106.940],
  ["M9", 262.454, 110.940],
  ["M9", 262.454, 114.940],
  ["M9", 262.454, 118.940],
  ["M9", 262.454, 141.340],
  ["M9", 262.454, 145.340],
  ["M9", 262.454, 149.340],
  ["M9", 262.454, 153.340],
  ["M9", 262.454, 157.340],
  ["M9", 262.454, 179.740],
  ["M9", 262.454, 183.740],
  ["M9", 262.454, 187.740],
  ["M9", 262.454, 191.740],
  ["M9", 262.454, 195.740],
  ["M9", 262.454, 218.140],
  ["M9", 262.454, 222.140],
  ["M9", 262.454, 226.140],
  ["M9", 262.454, 230.140],
  ["M9", 262.454, 234.140],
  ["M9", 300.854, 26.140],
  ["M9", 300.854, 30.140],
  ["M9", 300.854, 34.140],
  ["M9", 300.854, 38.140],
  ["M9", 300.854, 42.140],
  ["M9", 300.854, 64.540],
  ["M9", 300.854, 68.540],
  ["M9", 300.854, 72.540],
  ["M9", 300.854, 76.540],
  ["M9", 300.854, 80.540],
  ["M9", 300.854, 102.940],
  ["M9", 300.854, 106.940],
  ["M9", 300.854, 110.940],
  ["M9", 300.854, 114.940],
  ["M9", 300.854, 118.940],
  ["M9", 300.854, 141.340],
  ["M9", 300.854, 145.340],
  ["M9", 300.854, 149.340],
  ["M9", 300.854, 153.340],
  ["M9", 300.854, 157.340],
  ["M9", 300.854, 179.740],
  ["M9", 300.854, 183.740],
  ["M9", 300.854, 187.740],
  ["M9", 300.854, 191.740],
  ["M9", 300.854, 195.740],
  ["M9", 300.854, 218.140],
  ["M9", 300.854, 222.140],
  ["M9", 300.854, 226.140],
  ["M9", 300.854, 230.140],
  ["M9", 300.854, 234.140],
  ["M9", 339.254, 26.140],
  ["M9", 339.254, 30.140],
  ["M9", 339.254, 34.140],
  ["M9", 339.254, 38.140],
  ["M9", 339.254, 42.140],
  ["M9", 339.254, 64.540],
  ["M9", 339.254, 68.540],
  ["M9", 339.254, 72.540],
  ["M9", 339.254, 76.540],
  ["M9", 339.254, 80.540],
  ["M9", 339.254, 102.940],
  ["M9", 339.254, 106.940],
  ["M9", 339.254, 110.940],
  ["M9", 339.254, 114.940],
  ["M9", 339.254, 118.940],
  ["M9", 339.254, 141.340],
  ["M9", 339.254, 145.340],
  ["M9", 339.254, 149.340],
  ["M9", 339.254, 153.340],
  ["M9", 339.254, 157.340],
  ["M9", 339.254, 179.740],
  ["M9", 339.254, 183.740],
  ["M9", 339.254, 187.740],
  ["M9", 339.254, 191.740],
  ["M9", 339.254, 195.740],
  ["M9", 339.254, 218.140],
  ["M9", 339.254, 222.140],
  ["M9", 339.254, 226.140],
  ["M9", 339.254, 230.140],
  ["M9", 339.254, 234.140],
  ["M9", 377.654, 26.140],
  ["M9", 377.654, 30.140],
  ["M9", 377.654, 34.140],
  ["M9", 377.654, 38.140],
  ["M9", 377.654, 42.140],
  ["M9", 377.654, 64.540],
  ["M9", 377.654, 68.540],
  ["M9", 377.654, 72.540],
  ["M9", 377.654, 76.540],
  ["M9", 377.654, 80.540],
  ["M9", 377.654, 102.940],
  ["M9", 377.654, 106.940],
  ["M9", 377.654, 110.940],
  ["M9", 377.654, 114.940],
  ["M9", 377.654, 118.940],
  ["M9", 377.654, 141.340],
  ["M9", 377.654, 145.340],
  ["M9", 377.654, 149.340],
  ["M9", 377.654, 153.340],
  ["M9", 377.654, 157.340],
  ["M9", 377.654, 179.740],
  ["M9", 377.654, 183.740],
  ["M9", 377.654, 187.740],
  ["M9", 377.654, 191.740],
  ["M9", 377.654, 195.740],
  ["M9", 377.654, 218.140],
  ["M9", 377.654, 222.140],
  ["M9", 377.654, 226.140],
  ["M9", 377.654, 230.140],
  ["M9", 377.654, 234.140],
  ["M9", 416.054, 26.140],
  ["M9", 416.054, 30.140],
  ["M9", 416.054, 34.140],
  ["M9", 416.054, 38.140],
  ["M9", 416.054, 42.140],
  ["M9", 416.054, 64.540],
  ["M9", 416.054, 68.540],
  ["M9", 416.054, 72.540],
  ["M9", 416.054, 76.540],
  ["M9", 416.054, 80.540],
  ["M9", 416.054, 102.940],
  ["M9", 416.054, 106.940],
  ["M9", 416.054, 110.940],
  ["M9", 416.054, 114.940],
  ["M9", 416.054, 118.940],
  ["M9", 416.054, 141.340],
  ["M9", 416.054, 145.340],
  ["M9", 416.054, 149.340],
  ["M9", 416.054, 153.340],
  ["M9", 416.054, 157.340],
  ["M9", 416.054, 179.740],
  ["M9", 416.054, 183.740],
  ["M9", 416.054, 187.740],
  ["M9", 416.054, 191.740],
  ["M9", 416.054, 195.740],
  ["M9", 416.054, 218.140],
  ["M9", 416.054, 222.140],
  ["M9", 416.054, 226.140],
  ["M9", 416.054, 230.140],
  ["M9", 416.054, 234.140],
  ["M9", 454.454, 26.140],
  ["M9", 454.454, 30.140],
  ["M9", 454.454, 34.140],
  ["M9", 454.454, 38.140],
  ["M9", 454.454, 42.140],
  ["M9", 454.454, 64.540],
  ["M9", 454.454, 68.540],
  ["M9", 454.454, 72.540],
  ["M9", 454.454, 76.540],
  ["M9", 454.454, 80.540],
  ["M9", 454.454, 102.940],
  ["M9", 454.454, 106.940],
  ["M9", 454.454, 110.940],
  ["M9", 454.454, 114.940],
  ["M9", 454.454, 118.940],
  ["M9", 454.454, 141.340],
  ["M9", 454.454, 145.340],
  ["M9", 454.454, 149.340],
  ["M9", 454.454, 153.340],
  ["M9", 454.454, 157.340],
  ["M9", 454.454, 179.740],
  ["M9", 454.454, 183.740],
  ["M9", 454.454, 187.740],
  ["M9", 454.454, 191.740],
  ["M9", 454.454, 195.740],
  ["M9", 454.454, 218.140],
  ["M9", 454.454, 222.140],
  ["M9", 454.454, 226.140],
  ["M9", 454.454, 230.140],
  ["M9", 454.454, 234.140],
]
