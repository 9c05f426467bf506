# Feed points of the supply mesh under the bumps, 51.2 um apart on each rail, written by
# scripts/power_sources.py from the supply grid of cpr_top's final layout; do not edit

[power]
sources.VDD = [
  ["M9", 9.654, 5.061],
  ["M9", 9.654, 9.061],
  ["M9", 9.654, 13.061],
  ["M9", 9.654, 17.061],
  ["M9", 9.654, 21.061],
  ["M9", 9.654, 56.261],
  ["M9", 9.654, 60.261],
  ["M9", 9.654, 64.261],
  ["M9", 9.654, 68.261],
  ["M9", 9.654, 72.261],
  ["M9", 9.654, 107.461],
  ["M9", 9.654, 111.461],
  ["M9", 9.654, 115.461],
  ["M9", 9.654, 119.461],
  ["M9", 9.654, 123.461],
  ["M9", 9.654, 158.661],
  ["M9", 9.654, 162.661],
  ["M9", 9.654, 166.661],
  ["M9", 9.654, 170.661],
  ["M9", 9.654, 174.661],
  ["M9", 9.654, 209.861],
  ["M9", 9.654, 213.861],
  ["M9", 9.654, 217.861],
  ["M9", 9.654, 221.861],
  ["M9", 9.654, 225.861],
  ["M9", 60.854, 5.061],
  ["M9", 60.854, 9.061],
  ["M9", 60.854, 13.061],
  ["M9", 60.854, 17.061],
  ["M9", 60.854, 21.061],
  ["M9", 60.854, 56.261],
  ["M9", 60.854, 60.261],
  ["M9", 60.854, 64.261],
  ["M9", 60.854, 68.261],
  ["M9", 60.854, 72.261],
  ["M9", 60.854, 107.461],
  ["M9", 60.854, 111.461],
  ["M9", 60.854, 115.461],
  ["M9", 60.854, 119.461],
  ["M9", 60.854, 123.461],
  ["M9", 60.854, 158.661],
  ["M9", 60.854, 162.661],
  ["M9", 60.854, 166.661],
  ["M9", 60.854, 170.661],
  ["M9", 60.854, 174.661],
  ["M9", 60.854, 209.861],
  ["M9", 60.854, 213.861],
  ["M9", 60.854, 217.861],
  ["M9", 60.854, 221.861],
  ["M9", 60.854, 225.861],
  ["M9", 112.054, 5.061],
  ["M9", 112.054, 9.061],
  ["M9", 112.054, 13.061],
  ["M9", 112.054, 17.061],
  ["M9", 112.054, 21.061],
  ["M9", 112.054, 56.261],
  ["M9", 112.054, 60.261],
  ["M9", 112.054, 64.261],
  ["M9", 112.054, 68.261],
  ["M9", 112.054, 72.261],
  ["M9", 112.054, 107.461],
  ["M9", 112.054, 111.461],
  ["M9", 112.054, 115.461],
  ["M9", 112.054, 119.461],
  ["M9", 112.054, 123.461],
  ["M9", 112.054, 158.661],
  ["M9", 112.054, 162.661],
  ["M9", 112.054, 166.661],
  ["M9", 112.054, 170.661],
  ["M9", 112.054, 174.661],
  ["M9", 112.054, 209.861],
  ["M9", 112.054, 213.861],
  ["M9", 112.054, 217.861],
  ["M9", 112.054, 221.861],
  ["M9", 112.054, 225.861],
  ["M9", 163.254, 5.061],
  ["M9", 163.254, 9.061],
  ["M9", 163.254, 13.061],
  ["M9", 163.254, 17.061],
  ["M9", 163.254, 21.061],
  ["M9", 163.254, 56.261],
  ["M9", 163.254, 60.261],
  ["M9", 163.254, 64.261],
  ["M9", 163.254, 68.261],
  ["M9", 163.254, 72.261],
  ["M9", 163.254, 107.461],
  ["M9", 163.254, 111.461],
  ["M9", 163.254, 115.461],
  ["M9", 163.254, 119.461],
  ["M9", 163.254, 123.461],
  ["M9", 163.254, 158.661],
  ["M9", 163.254, 162.661],
  ["M9", 163.254, 166.661],
  ["M9", 163.254, 170.661],
  ["M9", 163.254, 174.661],
  ["M9", 163.254, 209.861],
  ["M9", 163.254, 213.861],
  ["M9", 163.254, 217.861],
  ["M9", 163.254, 221.861],
  ["M9", 163.254, 225.861],
  ["M9", 214.454, 5.061],
  ["M9", 214.454, 9.061],
  ["M9", 214.454, 13.061],
  ["M9", 214.454, 17.061],
  ["M9", 214.454, 21.061],
  ["M9", 214.454, 56.261],
  ["M9", 214.454, 60.261],
  ["M9", 214.454, 64.261],
  ["M9", 214.454, 68.261],
  ["M9", 214.454, 72.261],
  ["M9", 214.454, 107.461],
  ["M9", 214.454, 111.461],
  ["M9", 214.454, 115.461],
  ["M9", 214.454, 119.461],
  ["M9", 214.454, 123.461],
  ["M9", 214.454, 158.661],
  ["M9", 214.454, 162.661],
  ["M9", 214.454, 166.661],
  ["M9", 214.454, 170.661],
  ["M9", 214.454, 174.661],
  ["M9", 214.454, 209.861],
  ["M9", 214.454, 213.861],
  ["M9", 214.454, 217.861],
  ["M9", 214.454, 221.861],
  ["M9", 214.454, 225.861],
  ["M9", 265.654, 5.061],
  ["M9", 265.654, 9.061],
  ["M9", 265.654, 13.061],
  ["M9", 265.654, 17.061],
  ["M9", 265.654, 21.061],
  ["M9", 265.654, 56.261],
  ["M9", 265.654, 60.261],
  ["M9", 265.654, 64.261],
  ["M9", 265.654, 68.261],
  ["M9", 265.654, 72.261],
  ["M9", 265.654, 107.461],
  ["M9", 265.654, 111.461],
  ["M9", 265.654, 115.461],
  ["M9", 265.654, 119.461],
  ["M9", 265.654, 123.461],
  ["M9", 265.654, 158.661],
  ["M9", 265.654, 162.661],
  ["M9", 265.654, 166.661],
  ["M9", 265.654, 170.661],
  ["M9", 265.654, 174.661],
  ["M9", 265.654, 209.861],
  ["M9", 265.654, 213.861],
  ["M9", 265.654, 217.861],
  ["M9", 265.654, 221.861],
  ["M9", 265.654, 225.861],
  ["M9", 316.854, 5.061],
  ["M9", 316.854, 9.061],
  ["M9", 316.854, 13.061],
  ["M9", 316.854, 17.061],
  ["M9", 316.854, 21.061],
  ["M9", 316.854, 56.261],
  ["M9", 316.854, 60.261],
  ["M9", 316.854, 64.261],
  ["M9", 316.854, 68.261],
  ["M9", 316.854, 72.261],
  ["M9", 316.854, 107.461],
  ["M9", 316.854, 111.461],
  ["M9", 316.854, 115.461],
  ["M9", 316.854, 119.461],
  ["M9", 316.854, 123.461],
  ["M9", 316.854, 158.661],
  ["M9", 316.854, 162.661],
  ["M9", 316.854, 166.661],
  ["M9", 316.854, 170.661],
  ["M9", 316.854, 174.661],
  ["M9", 316.854, 209.861],
  ["M9", 316.854, 213.861],
  ["M9", 316.854, 217.861],
  ["M9", 316.854, 221.861],
  ["M9", 316.854, 225.861],
  ["M9", 368.054, 5.061],
  ["M9", 368.054, 9.061],
  ["M9", 368.054, 13.061],
  ["M9", 368.054, 17.061],
  ["M9", 368.054, 21.061],
  ["M9", 368.054, 56.261],
  ["M9", 368.054, 60.261],
  ["M9", 368.054, 64.261],
  ["M9", 368.054, 68.261],
  ["M9", 368.054, 72.261],
  ["M9", 368.054, 107.461],
  ["M9", 368.054, 111.461],
  ["M9", 368.054, 115.461],
  ["M9", 368.054, 119.461],
  ["M9", 368.054, 123.461],
  ["M9", 368.054, 158.661],
  ["M9", 368.054, 162.661],
  ["M9", 368.054, 166.661],
  ["M9", 368.054, 170.661],
  ["M9", 368.054, 174.661],
  ["M9", 368.054, 209.861],
  ["M9", 368.054, 213.861],
  ["M9", 368.054, 217.861],
  ["M9", 368.054, 221.861],
  ["M9", 368.054, 225.861],
  ["M9", 419.254, 5.061],
  ["M9", 419.254, 9.061],
  ["M9", 419.254, 13.061],
  ["M9", 419.254, 17.061],
  ["M9", 419.254, 21.061],
  ["M9", 419.254, 56.261],
  ["M9", 419.254, 60.261],
  ["M9", 419.254, 64.261],
  ["M9", 419.254, 68.261],
  ["M9", 419.254, 72.261],
  ["M9", 419.254, 107.461],
  ["M9", 419.254, 111.461],
  ["M9", 419.254, 115.461],
  ["M9", 419.254, 119.461],
  ["M9", 419.254, 123.461],
  ["M9", 419.254, 158.661],
  ["M9", 419.254, 162.661],
  ["M9", 419.254, 166.661],
  ["M9", 419.254, 170.661],
  ["M9", 419.254, 174.661],
  ["M9", 419.254, 209.861],
  ["M9", 419.254, 213.861],
  ["M9", 419.254, 217.861],
  ["M9", 419.254, 221.861],
  ["M9", 419.254, 225.861],
  ["M9", 470.454, 5.061],
  ["M9", 470.454, 9.061],
  ["M9", 470.454, 13.061],
  ["M9", 470.454, 17.061],
  ["M9", 470.454, 21.061],
  ["M9", 470.454, 56.261],
  ["M9", 470.454, 60.261],
  ["M9", 470.454, 64.261],
  ["M9", 470.454, 68.261],
  ["M9", 470.454, 72.261],
  ["M9", 470.454, 107.461],
  ["M9", 470.454, 111.461],
  ["M9", 470.454, 115.461],
  ["M9", 470.454, 119.461],
  ["M9", 470.454, 123.461],
  ["M9", 470.454, 158.661],
  ["M9", 470.454, 162.661],
  ["M9", 470.454, 166.661],
  ["M9", 470.454, 170.661],
  ["M9", 470.454, 174.661],
  ["M9", 470.454, 209.861],
  ["M9", 470.454, 213.861],
  ["M9", 470.454, 217.861],
  ["M9", 470.454, 221.861],
  ["M9", 470.454, 225.861],
]
sources.VSS = [
  ["M9", 32.054, 30.661],
  ["M9", 32.054, 34.661],
  ["M9", 32.054, 38.661],
  ["M9", 32.054, 42.661],
  ["M9", 32.054, 46.661],
  ["M9", 32.054, 81.861],
  ["M9", 32.054, 85.861],
  ["M9", 32.054, 89.861],
  ["M9", 32.054, 93.861],
  ["M9", 32.054, 97.861],
  ["M9", 32.054, 133.061],
  ["M9", 32.054, 137.061],
  ["M9", 32.054, 141.061],
  ["M9", 32.054, 145.061],
  ["M9", 32.054, 149.061],
  ["M9", 32.054, 184.261],
  ["M9", 32.054, 188.261],
  ["M9", 32.054, 192.261],
  ["M9", 32.054, 196.261],
  ["M9", 32.054, 200.261],
  ["M9", 32.054, 235.461],
  ["M9", 32.054, 239.461],
  ["M9", 32.054, 243.461],
  ["M9", 32.054, 247.461],
  ["M9", 32.054, 251.461],
  ["M9", 83.254, 30.661],
  ["M9", 83.254, 34.661],
  ["M9", 83.254, 38.661],
  ["M9", 83.254, 42.661],
  ["M9", 83.254, 46.661],
  ["M9", 83.254, 81.861],
  ["M9", 83.254, 85.861],
  ["M9", 83.254, 89.861],
  ["M9", 83.254, 93.861],
  ["M9", 83.254, 97.861],
  ["M9", 83.254, 133.061],
  ["M9", 83.254, 137.061],
  ["M9", 83.254, 141.061],
  ["M9", 83.254, 145.061],
  ["M9", 83.254, 149.061],
  ["M9", 83.254, 184.261],
  ["M9", 83.254, 188.261],
  ["M9", 83.254, 192.261],
  ["M9", 83.254, 196.261],
  ["M9", 83.254, 200.261],
  ["M9", 83.254, 235.461],
  ["M9", 83.254, 239.461],
  ["M9", 83.254, 243.461],
  ["M9", 83.254, 247.461],
  ["M9", 83.254, 251.461],
  ["M9", 134.454, 30.661],
  ["M9", 134.454, 34.661],
  ["M9", 134.454, 38.661],
  ["M9", 134.454, 42.661],
  ["M9", 134.454, 46.661],
  ["M9", 134.454, 81.861],
  ["M9", 134.454, 85.861],
  ["M9", 134.454, 89.861],
  ["M9", 134.454, 93.861],
  ["M9", 134.454, 97.861],
  ["M9", 134.454, 133.061],
  ["M9", 134.454, 137.061],
  ["M9", 134.454, 141.061],
  ["M9", 134.454, 145.061],
  ["M9", 134.454, 149.061],
  ["M9", 134.454, 184.261],
  ["M9", 134.454, 188.261],
  ["M9", 134.454, 192.261],
  ["M9", 134.454, 196.261],
  ["M9", 134.454, 200.261],
  ["M9", 134.454, 235.461],
  ["M9", 134.454, 239.461],
  ["M9", 134.454, 243.461],
  ["M9", 134.454, 247.461],
  ["M9", 134.454, 251.461],
  ["M9", 185.654, 30.661],
  ["M9", 185.654, 34.661],
  ["M9", 185.654, 38.661],
  ["M9", 185.654, 42.661],
  ["M9", 185.654, 46.661],
  ["M9", 185.654, 81.861],
  ["M9", 185.654, 85.861],
  ["M9", 185.654, 89.861],
  ["M9", 185.654, 93.861],
  ["M9", 185.654, 97.861],
  ["M9", 185.654, 133.061],
  ["M9", 185.654, 137.061],
  ["M9", 185.654, 141.061],
  ["M9", 185.654, 145.061],
  ["M9", 185.654, 149.061],
  ["M9", 185.654, 184.261],
  ["M9", 185.654, 188.261],
  ["M9", 185.654, 192.261],
  ["M9", 185.654, 196.261],
  ["M9", 185.654, 200.261],
  ["M9", 185.654, 235.461],
  ["M9", 185.654, 239.461],
  ["M9", 185.654, 243.461],
  ["M9", 185.654, 247.461],
  ["M9", 185.654, 251.461],
  ["M9", 236.854, 30.661],
  ["M9", 236.854, 34.661],
  ["M9", 236.854, 38.661],
  ["M9", 236.854, 42.661],
  ["M9", 236.854, 46.661],
  ["M9", 236.854, 81.861],
  ["M9", 236.854, 85.861],
  ["M9", 236.854, 89.861],
  ["M9", 236.854, 93.861],
  ["M9", 236.854, 97.861],
  ["M9", 236.854, 133.061],
  ["M9", 236.854, 137.061],
  ["M9", 236.854, 141.061],
  ["M9", 236.854, 145.061],
  ["M9", 236.854, 149.061],
  ["M9", 236.854, 184.261],
  ["M9", 236.854, 188.261],
  ["M9", 236.854, 192.261],
  ["M9", 236.854, 196.261],
  ["M9", 236.854, 200.261],
  ["M9", 236.854, 235.461],
  ["M9", 236.854, 239.461],
  ["M9", 236.854, 243.461],
  ["M9", 236.854, 247.461],
  ["M9", 236.854, 251.461],
  ["M9", 288.054, 30.661],
  ["M9", 288.054, 34.661],
  ["M9", 288.054, 38.661],
  ["M9", 288.054, 42.661],
  ["M9", 288.054, 46.661],
  ["M9", 288.054, 81.861],
  ["M9", 288.054, 85.861],
  ["M9", 288.054, 89.861],
  ["M9", 288.054, 93.861],
  ["M9", 288.054, 97.861],
  ["M9", 288.054, 133.061],
  ["M9", 288.054, 137.061],
  ["M9", 288.054, 141.061],
  ["M9", 288.054, 145.061],
  ["M9", 288.054, 149.061],
  ["M9", 288.054, 184.261],
  ["M9", 288.054, 188.261],
  ["M9", 288.054, 192.261],
  ["M9", 288.054, 196.261],
  ["M9", 288.054, 200.261],
  ["M9", 288.054, 235.461],
  ["M9", 288.054, 239.461],
  ["M9", 288.054, 243.461],
  ["M9", 288.054, 247.461],
  ["M9", 288.054, 251.461],
  ["M9", 339.254, 30.661],
  ["M9", 339.254, 34.661],
  ["M9", 339.254, 38.661],
  ["M9", 339.254, 42.661],
  ["M9", 339.254, 46.661],
  ["M9", 339.254, 81.861],
  ["M9", 339.254, 85.861],
  ["M9", 339.254, 89.861],
  ["M9", 339.254, 93.861],
  ["M9", 339.254, 97.861],
  ["M9", 339.254, 133.061],
  ["M9", 339.254, 137.061],
  ["M9", 339.254, 141.061],
  ["M9", 339.254, 145.061],
  ["M9", 339.254, 149.061],
  ["M9", 339.254, 184.261],
  ["M9", 339.254, 188.261],
  ["M9", 339.254, 192.261],
  ["M9", 339.254, 196.261],
  ["M9", 339.254, 200.261],
  ["M9", 339.254, 235.461],
  ["M9", 339.254, 239.461],
  ["M9", 339.254, 243.461],
  ["M9", 339.254, 247.461],
  ["M9", 339.254, 251.461],
  ["M9", 390.454, 30.661],
  ["M9", 390.454, 34.661],
  ["M9", 390.454, 38.661],
  ["M9", 390.454, 42.661],
  ["M9", 390.454, 46.661],
  ["M9", 390.454, 81.861],
  ["M9", 390.454, 85.861],
  ["M9", 390.454, 89.861],
  ["M9", 390.454, 93.861],
  ["M9", 390.454, 97.861],
  ["M9", 390.454, 133.061],
  ["M9", 390.454, 137.061],
  ["M9", 390.454, 141.061],
  ["M9", 390.454, 145.061],
  ["M9", 390.454, 149.061],
  ["M9", 390.454, 184.261],
  ["M9", 390.454, 188.261],
  ["M9", 390.454, 192.261],
  ["M9", 390.454, 196.261],
  ["M9", 390.454, 200.261],
  ["M9", 390.454, 235.461],
  ["M9", 390.454, 239.461],
  ["M9", 390.454, 243.461],
  ["M9", 390.454, 247.461],
  ["M9", 390.454, 251.461],
  ["M9", 441.654, 30.661],
  ["M9", 441.654, 34.661],
  ["M9", 441.654, 38.661],
  ["M9", 441.654, 42.661],
  ["M9", 441.654, 46.661],
  ["M9", 441.654, 81.861],
  ["M9", 441.654, 85.861],
  ["M9", 441.654, 89.861],
  ["M9", 441.654, 93.861],
  ["M9", 441.654, 97.861],
  ["M9", 441.654, 133.061],
  ["M9", 441.654, 137.061],
  ["M9", 441.654, 141.061],
  ["M9", 441.654, 145.061],
  ["M9", 441.654, 149.061],
  ["M9", 441.654, 184.261],
  ["M9", 441.654, 188.261],
  ["M9", 441.654, 192.261],
  ["M9", 441.654, 196.261],
  ["M9", 441.654, 200.261],
  ["M9", 441.654, 235.461],
  ["M9", 441.654, 239.461],
  ["M9", 441.654, 243.461],
  ["M9", 441.654, 247.461],
  ["M9", 441.654, 251.461],
]
