# Feed points of stepping A, on the M9 straps under each bump pad, from
# flow/mcc_top/outline.tcl; shared by every sign-off configuration of stepping A
[power]
mode = "func"
sources.VDD = [
  ["M9", 12.50, 6.50],
  ["M9", 12.50, 12.50],
  ["M9", 12.50, 18.50],
  ["M9", 12.50, 56.50],
  ["M9", 12.50, 62.50],
  ["M9", 12.50, 68.50],
  ["M9", 12.50, 106.50],
  ["M9", 12.50, 112.50],
  ["M9", 12.50, 118.50],
  ["M9", 12.50, 156.50],
  ["M9", 12.50, 162.50],
  ["M9", 12.50, 168.50],
  ["M9", 12.50, 206.50],
  ["M9", 12.50, 212.50],
  ["M9", 62.50, 6.50],
  ["M9", 62.50, 12.50],
  ["M9", 62.50, 18.50],
  ["M9", 62.50, 56.50],
  ["M9", 62.50, 62.50],
  ["M9", 62.50, 68.50],
  ["M9", 62.50, 106.50],
  ["M9", 62.50, 112.50],
  ["M9", 62.50, 118.50],
  ["M9", 62.50, 156.50],
  ["M9", 62.50, 162.50],
  ["M9", 62.50, 168.50],
  ["M9", 62.50, 206.50],
  ["M9", 62.50, 212.50],
  ["M9", 112.50, 6.50],
  ["M9", 112.50, 12.50],
  ["M9", 112.50, 18.50],
  ["M9", 112.50, 56.50],
  ["M9", 112.50, 62.50],
  ["M9", 112.50, 68.50],
  ["M9", 112.50, 106.50],
  ["M9", 112.50, 112.50],
  ["M9", 112.50, 118.50],
  ["M9", 112.50, 156.50],
  ["M9", 112.50, 162.50],
  ["M9", 112.50, 168.50],
  ["M9", 112.50, 206.50],
  ["M9", 112.50, 212.50],
  ["M9", 162.50, 6.50],
  ["M9", 162.50, 12.50],
  ["M9", 162.50, 18.50],
  ["M9", 162.50, 56.50],
  ["M9", 162.50, 62.50],
  ["M9", 162.50, 68.50],
  ["M9", 162.50, 106.50],
  ["M9", 162.50, 112.50],
  ["M9", 162.50, 118.50],
  ["M9", 162.50, 156.50],
  ["M9", 162.50, 162.50],
  ["M9", 162.50, 168.50],
  ["M9", 162.50, 206.50],
  ["M9", 162.50, 212.50],
  ["M9", 212.50, 6.50],
  ["M9", 212.50, 12.50],
  ["M9", 212.50, 18.50],
  ["M9", 212.50, 56.50],
  ["M9", 212.50, 62.50],
  ["M9", 212.50, 68.50],
  ["M9", 212.50, 106.50],
  ["M9", 212.50, 112.50],
  ["M9", 212.50, 118.50],
  ["M9", 212.50, 156.50],
  ["M9", 212.50, 162.50],
  ["M9", 212.50, 168.50],
  ["M9", 212.50, 206.50],
  ["M9", 212.50, 212.50],
  ["M9", 262.50, 6.50],
  ["M9", 262.50, 12.50],
  ["M9", 262.50, 18.50],
  ["M9", 262.50, 56.50],
  ["M9", 262.50, 62.50],
  ["M9", 262.50, 68.50],
  ["M9", 262.50, 106.50],
  ["M9", 262.50, 112.50],
  ["M9", 262.50, 118.50],
  ["M9", 262.50, 156.50],
  ["M9", 262.50, 162.50],
  ["M9", 262.50, 168.50],
  ["M9", 262.50, 206.50],
  ["M9", 262.50, 212.50],
  ["M9", 312.50, 6.50],
  ["M9", 312.50, 12.50],
  ["M9", 312.50, 18.50],
  ["M9", 312.50, 56.50],
  ["M9", 312.50, 62.50],
  ["M9", 312.50, 68.50],
  ["M9", 312.50, 106.50],
  ["M9", 312.50, 112.50],
  ["M9", 312.50, 118.50],
  ["M9", 312.50, 156.50],
  ["M9", 312.50, 162.50],
  ["M9", 312.50, 168.50],
  ["M9", 312.50, 206.50],
  ["M9", 312.50, 212.50],
  ["M9", 362.50, 6.50],
  ["M9", 362.50, 12.50],
  ["M9", 362.50, 18.50],
  ["M9", 362.50, 56.50],
  ["M9", 362.50, 62.50],
  ["M9", 362.50, 68.50],
  ["M9", 362.50, 106.50],
  ["M9", 362.50, 112.50],
  ["M9", 362.50, 118.50],
  ["M9", 362.50, 156.50],
  ["M9", 362.50, 162.50],
  ["M9", 362.50, 168.50],
  ["M9", 362.50, 206.50],
  ["M9", 362.50, 212.50],
  ["M9", 412.50, 6.50],
  ["M9", 412.50, 12.50],
  ["M9", 412.50, 18.50],
  ["M9", 412.50, 56.50],
  ["M9", 412.50, 62.50],
  ["M9", 412.50, 68.50],
  ["M9", 412.50, 106.50],
  ["M9", 412.50, 112.50],
  ["M9", 412.50, 118.50],
  ["M9", 412.50, 156.50],
  ["M9", 412.50, 162.50],
  ["M9", 412.50, 168.50],
  ["M9", 412.50, 206.50],
  ["M9", 412.50, 212.50],
  ["M9", 462.50, 6.50],
  ["M9", 462.50, 12.50],
  ["M9", 462.50, 18.50],
  ["M9", 462.50, 56.50],
  ["M9", 462.50, 62.50],
  ["M9", 462.50, 68.50],
  ["M9", 462.50, 106.50],
  ["M9", 462.50, 112.50],
  ["M9", 462.50, 118.50],
  ["M9", 462.50, 156.50],
  ["M9", 462.50, 162.50],
  ["M9", 462.50, 168.50],
  ["M9", 462.50, 206.50],
  ["M9", 462.50, 212.50],
]
sources.VSS = [
  ["M9", 37.50, 31.50],
  ["M9", 37.50, 37.50],
  ["M9", 37.50, 43.50],
  ["M9", 37.50, 81.50],
  ["M9", 37.50, 87.50],
  ["M9", 37.50, 93.50],
  ["M9", 37.50, 131.50],
  ["M9", 37.50, 137.50],
  ["M9", 37.50, 143.50],
  ["M9", 37.50, 181.50],
  ["M9", 37.50, 187.50],
  ["M9", 37.50, 193.50],
  ["M9", 87.50, 31.50],
  ["M9", 87.50, 37.50],
  ["M9", 87.50, 43.50],
  ["M9", 87.50, 81.50],
  ["M9", 87.50, 87.50],
  ["M9", 87.50, 93.50],
  ["M9", 87.50, 131.50],
  ["M9", 87.50, 137.50],
  ["M9", 87.50, 143.50],
  ["M9", 87.50, 181.50],
  ["M9", 87.50, 187.50],
  ["M9", 87.50, 193.50],
  ["M9", 137.50, 31.50],
  ["M9", 137.50, 37.50],
  ["M9", 137.50, 43.50],
  ["M9", 137.50, 81.50],
  ["M9", 137.50, 87.50],
  ["M9", 137.50, 93.50],
  ["M9", 137.50, 131.50],
  ["M9", 137.50, 137.50],
  ["M9", 137.50, 143.50],
  ["M9", 137.50, 181.50],
  ["M9", 137.50, 187.50],
  ["M9", 137.50, 193.50],
  ["M9", 187.50, 31.50],
  ["M9", 187.50, 37.50],
  ["M9", 187.50, 43.50],
  ["M9", 187.50, 81.50],
  ["M9", 187.50, 87.50],
  ["M9", 187.50, 93.50],
  ["M9", 187.50, 131.50],
  ["M9", 187.50, 137.50],
  ["M9", 187.50, 143.50],
  ["M9", 187.50, 181.50],
  ["M9", 187.50, 187.50],
  ["M9", 187.50, 193.50],
  ["M9", 237.50, 31.50],
  ["M9", 237.50, 37.50],
  ["M9", 237.50, 43.50],
  ["M9", 237.50, 81.50],
  ["M9", 237.50, 87.50],
  ["M9", 237.50, 93.50],
  ["M9", 237.50, 131.50],
  ["M9", 237.50, 137.50],
  ["M9", 237.50, 143.50],
  ["M9", 237.50, 181.50],
  ["M9", 237.50, 187.50],
  ["M9", 237.50, 193.50],
  ["M9", 287.50, 31.50],
  ["M9", 287.50, 37.50],
  ["M9", 287.50, 43.50],
  ["M9", 287.50, 81.50],
  ["M9", 287.50, 87.50],
  ["M9", 287.50, 93.50],
  ["M9", 287.50, 131.50],
  ["M9", 287.50, 137.50],
  ["M9", 287.50, 143.50],
  ["M9", 287.50, 181.50],
  ["M9", 287.50, 187.50],
  ["M9", 287.50, 193.50],
  ["M9", 337.50, 31.50],
  ["M9", 337.50, 37.50],
  ["M9", 337.50, 43.50],
  ["M9", 337.50, 81.50],
  ["M9", 337.50, 87.50],
  ["M9", 337.50, 93.50],
  ["M9", 337.50, 131.50],
  ["M9", 337.50, 137.50],
  ["M9", 337.50, 143.50],
  ["M9", 337.50, 181.50],
  ["M9", 337.50, 187.50],
  ["M9", 337.50, 193.50],
  ["M9", 387.50, 31.50],
  ["M9", 387.50, 37.50],
  ["M9", 387.50, 43.50],
  ["M9", 387.50, 81.50],
  ["M9", 387.50, 87.50],
  ["M9", 387.50, 93.50],
  ["M9", 387.50, 131.50],
  ["M9", 387.50, 137.50],
  ["M9", 387.50, 143.50],
  ["M9", 387.50, 181.50],
  ["M9", 387.50, 187.50],
  ["M9", 387.50, 193.50],
  ["M9", 437.50, 31.50],
  ["M9", 437.50, 37.50],
  ["M9", 437.50, 43.50],
  ["M9", 437.50, 81.50],
  ["M9", 437.50, 87.50],
  ["M9", 437.50, 93.50],
  ["M9", 437.50, 131.50],
  ["M9", 437.50, 137.50],
  ["M9", 437.50, 143.50],
  ["M9", 437.50, 181.50],
  ["M9", 437.50, 187.50],
  ["M9", 437.50, 193.50],
]
