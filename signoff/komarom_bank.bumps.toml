# Bump feed points, written by flow/pdn.tcl (build/power_sources.toml) for the frozen outline
[power]
sources.VDD = [
  ["M9", 22.000, 17.000],
  ["M9", 22.000, 21.000],
  ["M9", 22.000, 25.000],
  ["M9", 22.000, 29.000],
  ["M9", 22.000, 33.000],
  ["M9", 22.000, 117.000],
  ["M9", 22.000, 121.000],
  ["M9", 22.000, 125.000],
  ["M9", 22.000, 129.000],
  ["M9", 22.000, 133.000],
  ["M9", 72.000, 67.000],
  ["M9", 72.000, 71.000],
  ["M9", 72.000, 75.000],
  ["M9", 72.000, 79.000],
  ["M9", 72.000, 83.000],
  ["M9", 72.000, 167.000],
  ["M9", 72.000, 171.000],
  ["M9", 72.000, 175.000],
  ["M9", 72.000, 179.000],
  ["M9", 72.000, 183.000],
  ["M9", 122.000, 17.000],
  ["M9", 122.000, 21.000],
  ["M9", 122.000, 25.000],
  ["M9", 122.000, 29.000],
  ["M9", 122.000, 33.000],
  ["M9", 122.000, 117.000],
  ["M9", 122.000, 121.000],
  ["M9", 122.000, 125.000],
  ["M9", 122.000, 129.000],
  ["M9", 122.000, 133.000],
  ["M9", 172.000, 67.000],
  ["M9", 172.000, 71.000],
  ["M9", 172.000, 75.000],
  ["M9", 172.000, 79.000],
  ["M9", 172.000, 83.000],
  ["M9", 172.000, 167.000],
  ["M9", 172.000, 171.000],
  ["M9", 172.000, 175.000],
  ["M9", 172.000, 179.000],
  ["M9", 172.000, 183.000],
  ["M9", 222.000, 17.000],
  ["M9", 222.000, 21.000],
  ["M9", 222.000, 25.000],
  ["M9", 222.000, 29.000],
  ["M9", 222.000, 33.000],
  ["M9", 222.000, 117.000],
  ["M9", 222.000, 121.000],
  ["M9", 222.000, 125.000],
  ["M9", 222.000, 129.000],
  ["M9", 222.000, 133.000],
  ["M9", 272.000, 67.000],
  ["M9", 272.000, 71.000],
  ["M9", 272.000, 75.000],
  ["M9", 272.000, 79.000],
  ["M9", 272.000, 83.000],
  ["M9", 272.000, 167.000],
  ["M9", 272.000, 171.000],
  ["M9", 272.000, 175.000],
  ["M9", 272.000, 179.000],
  ["M9", 272.000, 183.000],
]
sources.VSS = [
  ["M9", 28.000, 67.000],
  ["M9", 28.000, 71.000],
  ["M9", 28.000, 75.000],
  ["M9", 28.000, 79.000],
  ["M9", 28.000, 83.000],
  ["M9", 28.000, 167.000],
  ["M9", 28.000, 171.000],
  ["M9", 28.000, 175.000],
  ["M9", 28.000, 179.000],
  ["M9", 28.000, 183.000],
  ["M9", 78.000, 17.000],
  ["M9", 78.000, 21.000],
  ["M9", 78.000, 25.000],
  ["M9", 78.000, 29.000],
  ["M9", 78.000, 33.000],
  ["M9", 78.000, 117.000],
  ["M9", 78.000, 121.000],
  ["M9", 78.000, 125.000],
  ["M9", 78.000, 129.000],
  ["M9", 78.000, 133.000],
  ["M9", 128.000, 67.000],
  ["M9", 128.000, 71.000],
  ["M9", 128.000, 75.000],
  ["M9", 128.000, 79.000],
  ["M9", 128.000, 83.000],
  ["M9", 128.000, 167.000],
  ["M9", 128.000, 171.000],
  ["M9", 128.000, 175.000],
  ["M9", 128.000, 179.000],
  ["M9", 128.000, 183.000],
  ["M9", 178.000, 17.000],
  ["M9", 178.000, 21.000],
  ["M9", 178.000, 25.000],
  ["M9", 178.000, 29.000],
  ["M9", 178.000, 33.000],
  ["M9", 178.000, 117.000],
  ["M9", 178.000, 121.000],
  ["M9", 178.000, 125.000],
  ["M9", 178.000, 129.000],
  ["M9", 178.000, 133.000],
  ["M9", 228.000, 67.000],
  ["M9", 228.000, 71.000],
  ["M9", 228.000, 75.000],
  ["M9", 228.000, 79.000],
  ["M9", 228.000, 83.000],
  ["M9", 228.000, 167.000],
  ["M9", 228.000, 171.000],
  ["M9", 228.000, 175.000],
  ["M9", 228.000, 179.000],
  ["M9", 228.000, 183.000],
  ["M9", 278.000, 17.000],
  ["M9", 278.000, 21.000],
  ["M9", 278.000, 25.000],
  ["M9", 278.000, 29.000],
  ["M9", 278.000, 33.000],
  ["M9", 278.000, 117.000],
  ["M9", 278.000, 121.000],
  ["M9", 278.000, 125.000],
  ["M9", 278.000, 129.000],
  ["M9", 278.000, 133.000],
]
