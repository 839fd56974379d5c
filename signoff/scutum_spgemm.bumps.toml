# Supply feed points under the die's bumps, written by scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [
  ["M9", 32.160, 4.185],
  ["M9", 32.160, 8.185],
  ["M9", 32.160, 12.185],
  ["M9", 32.160, 16.185],
  ["M9", 32.160, 20.185],
  ["M9", 32.160, 44.185],
  ["M9", 32.160, 48.185],
  ["M9", 32.160, 52.185],
  ["M9", 32.160, 56.185],
  ["M9", 32.160, 60.185],
  ["M9", 32.160, 84.185],
  ["M9", 32.160, 88.185],
  ["M9", 32.160, 92.185],
  ["M9", 32.160, 96.185],
  ["M9", 32.160, 100.185],
  ["M9", 32.160, 124.185],
  ["M9", 32.160, 128.185],
  ["M9", 32.160, 132.185],
  ["M9", 32.160, 136.185],
  ["M9", 32.160, 140.185],
  ["M9", 32.160, 164.185],
  ["M9", 32.160, 168.185],
  ["M9", 32.160, 172.185],
  ["M9", 32.160, 176.185],
  ["M9", 32.160, 180.185],
  ["M9", 32.160, 204.185],
  ["M9", 32.160, 208.185],
  ["M9", 32.160, 212.185],
  ["M9", 32.160, 216.185],
  ["M9", 32.160, 220.185],
  ["M9", 72.160, 4.185],
  ["M9", 72.160, 8.185],
  ["M9", 72.160, 12.185],
  ["M9", 72.160, 16.185],
  ["M9", 72.160, 20.185],
  ["M9", 72.160, 44.185],
  ["M9", 72.160, 48.185],
  ["M9", 72.160, 52.185],
  ["M9", 72.160, 56.185],
  ["M9", 72.160, 60.185],
  ["M9", 72.160, 84.185],
  ["M9", 72.160, 88.185],
  ["M9", 72.160, 92.185],
  ["M9", 72.160, 96.185],
  ["M9", 72.160, 100.185],
  ["M9", 72.160, 124.185],
  ["M9", 72.160, 128.185],
  ["M9", 72.160, 132.185],
  ["M9", 72.160, 136.185],
  ["M9", 72.160, 140.185],
  ["M9", 72.160, 164.185],
  ["M9", 72.160, 168.185],
  ["M9", 72.160, 172.185],
  ["M9", 72.160, 176.185],
  ["M9", 72.160, 180.185],
  ["M9", 72.160, 204.185],
  ["M9", 72.160, 208.185],
  ["M9", 72.160, 212.185],
  ["M9", 72.160, 216.185],
  ["M9", 72.160, 220.185],
  ["M9", 112.160, 4.185],
  ["M9", 112.160, 8.185],
  ["M9", 112.160, 12.185],
  ["M9", 112.160, 16.185],
  ["M9", 112.160, 20.185],
  ["M9", 112.160, 44.185],
  ["M9", 112.160, 48.185],
  ["M9", 112.160, 52.185],
  ["M9", 112.160, 56.185],
  ["M9", 112.160, 60.185],
  ["M9", 112.160, 84.185],
  ["M9", 112.160, 88.185],
  ["M9", 112.160, 92.185],
  ["M9", 112.160, 96.185],
  ["M9", 112.160, 100.185],
  ["M9", 112.160, 124.185],
  ["M9", 112.160, 128.185],
  ["M9", 112.160, 132.185],
  ["M9", 112.160, 136.185],
  ["M9", 112.160, 140.185],
  ["M9", 112.160, 164.185],
  ["M9", 112.160, 168.185],
  ["M9", 112.160, 172.185],
  ["M9", 112.160, 176.185],
  ["M9", 112.160, 180.185],
  ["M9", 112.160, 204.185],
  ["M9", 112.160, 208.185],
  ["M9", 112.160, 212.185],
  ["M9", 112.160, 216.185],
  ["M9", 112.160, 220.185],
  ["M9", 152.160, 4.185],
  ["M9", 152.160, 8.185],
  ["M9", 152.160, 12.185],
  ["M9", 152.160, 16.185],
  ["M9", 152.160, 20.185],
  ["M9", 152.160, 44.185],
  ["M9", 152.160, 48.185],
  ["M9", 152.160, 52.185],
  ["M9", 152.160, 56.185],
  ["M9", 152.160, 60.185],
  ["M9", 152.160, 84.185],
  ["M9", 152.160, 88.185],
  ["M9", 152.160, 92.185],
  ["M9", 152.160, 96.185],
  ["M9", 152.160, 100.185],
  ["M9", 152.160, 124.185],
  ["M9", 152.160, 128.185],
  ["M9", 152.160, 132.185],
  ["M9", 152.160, 136.185],
  ["M9", 152.160, 140.185],
  ["M9", 152.160, 164.185],
  ["M9", 152.160, 168.185],
  ["M9", 152.160, 172.185],
  ["M9", 152.160, 176.185],
  ["M9", 152.160, 180.185],
  ["M9", 152.160, 204.185],
  ["M9", 152.160, 208.185],
  ["M9", 152.160, 212.185],
  ["M9", 152.160, 216.185],
  ["M9", 152.160, 220.185],
  ["M9", 192.160, 4.185],
  ["M9", 192.160, 8.185],
  ["M9", 192.160, 12.185],
  ["M9", 192.160, 16.185],
  ["M9", 192.160, 20.185],
  ["M9", 192.160, 44.185],
  ["M9", 192.160, 48.185],
  ["M9", 192.160, 52.185],
  ["M9", 192.160, 56.185],
  ["M9", 192.160, 60.185],
  ["M9", 192.160, 84.185],
  ["M9", 192.160, 88.185],
  ["M9", 192.160, 92.185],
  ["M9", 192.160, 96.185],
  ["M9", 192.160, 100.185],
  ["M9", 192.160, 124.185],
  ["M9", 192.160, 128.185],
  ["M9", 192.160, 132.185],
  ["M9", 192.160, 136.185],
  ["M9", 192.160, 140.185],
  ["M9", 192.160, 164.185],
  ["M9", 192.160, 168.185],
  ["M9", 192.160, 172.185],
  ["M9", 192.160, 176.185],
  ["M9", 192.160, 180.185],
  ["M9", 192.160, 204.185],
  ["M9", 192.160, 208.185],
  ["M9", 192.160, 212.185],
  ["M9", 192.160, 216.185],
  ["M9", 192.160, 220.185],
  ["M9", 232.160, 4.185],
  ["M9", 232.160, 8.185],
  ["M9", 232.160, 12.185],
  ["M9", 232.160, 16.185],
  ["M9", 232.160, 20.185],
  ["M9", 232.160, 44.185],
  ["M9", 232.160, 48.185],
  ["M9", 232.160, 52.185],
  ["M9", 232.160, 56.185],
  ["M9", 232.160, 60.185],
  ["M9", 232.160, 84.185],
  ["M9", 232.160, 88.185],
  ["M9", 232.160, 92.185],
  ["M9", 232.160, 96.185],
  ["M9", 232.160, 100.185],
  ["M9", 232.160, 124.185],
  ["M9", 232.160, 128.185],
  ["M9", 232.160, 132.185],
  ["M9", 232.160, 136.185],
  ["M9", 232.160, 140.185],
  ["M9", 232.160, 164.185],
  ["M9", 232.160, 168.185],
  ["M9", 232.160, 172.185],
  ["M9", 232.160, 176.185],
  ["M9", 232.160, 180.185],
  ["M9", 232.160, 204.185],
  ["M9", 232.160, 208.185],
  ["M9", 232.160, 212.185],
  ["M9", 232.160, 216.185],
  ["M9", 232.160, 220.185],
  ["M9", 272.160, 4.185],
  ["M9", 272.160, 8.185],
  ["M9", 272.160, 12.185],
  ["M9", 272.160, 16.185],
  ["M9", 272.160, 20.185],
  ["M9", 272.160, 44.185],
  ["M9", 272.160, 48.185],
  ["M9", 272.160, 52.185],
  ["M9", 272.160, 56.185],
  ["M9", 272.160, 60.185],
  ["M9", 272.160, 84.185],
  ["M9", 272.160, 88.185],
  ["M9", 272.160, 92.185],
  ["M9", 272.160, 96.185],
  ["M9", 272.160, 100.185],
  ["M9", 272.160, 124.185],
  ["M9", 272.160, 128.185],
  ["M9", 272.160, 132.185],
  ["M9", 272.160, 136.185],
  ["M9", 272.160, 140.185],
  ["M9", 272.160, 164.185],
  ["M9", 272.160, 168.185],
  ["M9", 272.160, 172.185],
  ["M9", 272.160, 176.185],
  ["M9", 272.160, 180.185],
  ["M9", 272.160, 204.185],
  ["M9", 272.160, 208.185],
  ["M9", 272.160, 212.185],
  ["M9", 272.160, 216.185],
  ["M9", 272.160, 220.185],
]
sources.VSS = [
  ["M9", 12.160, 24.185],
  ["M9", 12.160, 28.185],
  ["M9", 12.160, 32.185],
  ["M9", 12.160, 36.185],
  ["M9", 12.160, 40.185],
  ["M9", 12.160, 64.185],
  ["M9", 12.160, 68.185],
  ["M9", 12.160, 72.185],
  ["M9", 12.160, 76.185],
  ["M9", 12.160, 80.185],
  ["M9", 12.160, 104.185],
  ["M9", 12.160, 108.185],
  ["M9", 12.160, 112.185],
  ["M9", 12.160, 116.185],
  ["M9", 12.160, 120.185],
  ["M9", 12.160, 144.185],
  ["M9", 12.160, 148.185],
  ["M9", 12.160, 152.185],
  ["M9", 12.160, 156.185],
  ["M9", 12.160, 160.185],
  ["M9", 12.160, 184.185],
  ["M9", 12.160, 188.185],
  ["M9", 12.160, 192.185],
  ["M9", 12.160, 196.185],
  ["M9", 12.160, 200.185],
  ["M9", 52.160, 24.185],
  ["M9", 52.160, 28.185],
  ["M9", 52.160, 32.185],
  ["M9", 52.160, 36.185],
  ["M9", 52.160, 40.185],
  ["M9", 52.160, 64.185],
  ["M9", 52.160, 68.185],
  ["M9", 52.160, 72.185],
  ["M9", 52.160, 76.185],
  ["M9", 52.160, 80.185],
  ["M9", 52.160, 104.185],
  ["M9", 52.160, 108.185],
  ["M9", 52.160, 112.185],
  ["M9", 52.160, 116.185],
  ["M9", 52.160, 120.185],
  ["M9", 52.160, 144.185],
  ["M9", 52.160, 148.185],
  ["M9", 52.160, 152.185],
  ["M9", 52.160, 156.185],
  ["M9", 52.160, 160.185],
  ["M9", 52.160, 184.185],
  ["M9", 52.160, 188.185],
  ["M9", 52.160, 192.185],
  ["M9", 52.160, 196.185],
  ["M9", 52.160, 200.185],
  ["M9", 92.160, 24.185],
  ["M9", 92.160, 28.185],
  ["M9", 92.160, 32.185],
  ["M9", 92.160, 36.185],
  ["M9", 92.160, 40.185],
  ["M9", 92.160, 64.185],
  ["M9", 92.160, 68.185],
  ["M9", 92.160, 72.185],
  ["M9", 92.160, 76.185],
  ["M9", 92.160, 80.185],
  ["M9", 92.160, 104.185],
  ["M9", 92.160, 108.185],
  ["M9", 92.160, 112.185],
  ["M9", 92.160, 116.185],
  ["M9", 92.160, 120.185],
  ["M9", 92.160, 144.185],
  ["M9", 92.160, 148.185],
  ["M9", 92.160, 152.185],
  ["M9", 92.160, 156.185],
  ["M9", 92.160, 160.185],
  ["M9", 92.160, 184.185],
  ["M9", 92.160, 188.185],
  ["M9", 92.160, 192.185],
  ["M9", 92.160, 196.185],
  ["M9", 92.160, 200.185],
  ["M9", 132.160, 24.185],
  ["M9", 132.160, 28.185],
  ["M9", 132.160, 32.185],
  ["M9", 132.160, 36.185],
  ["M9", 132.160, 40.185],
  ["M9", 132.160, 64.185],
  ["M9", 132.160, 68.185],
  ["M9", 132.160, 72.185],
  ["M9", 132.160, 76.185],
  ["M9", 132.160, 80.185],
  ["M9", 132.160, 104.185],
  ["M9", 132.160, 108.185],
  ["M9", 132.160, 112.185],
  ["M9", 132.160, 116.185],
  ["M9", 132.160, 120.185],
  ["M9", 132.160, 144.185],
  ["M9", 132.160, 148.185],
  ["M9", 132.160, 152.185],
  ["M9", 132.160, 156.185],
  ["M9", 132.160, 160.185],
  ["M9", 132.160, 184.185],
  ["M9", 132.160, 188.185],
  ["M9", 132.160, 192.185],
  ["M9", 132.160, 196.185],
  ["M9", 132.160, 200.185],
  ["M9", 172.160, 24.185],
  ["M9", 172.160, 28.185],
  ["M9", 172.160, 32.185],
  ["M9", 172.160, 36.185],
  ["M9", 172.160, 40.185],
  ["M9", 172.160, 64.185],
  ["M9", 172.160, 68.185],
  ["M9", 172.160, 72.185],
  ["M9", 172.160, 76.185],
  ["M9", 172.160, 80.185],
  ["M9", 172.160, 104.185],
  ["M9", 172.160, 108.185],
  ["M9", 172.160, 112.185],
  ["M9", 172.160, 116.185],
  ["M9", 172.160, 120.185],
  ["M9", 172.160, 144.185],
  ["M9", 172.160, 148.185],
  ["M9", 172.160, 152.185],
  ["M9", 172.160, 156.185],
  ["M9", 172.160, 160.185],
  ["M9", 172.160, 184.185],
  ["M9", 172.160, 188.185],
  ["M9", 172.160, 192.185],
  ["M9", 172.160, 196.185],
  ["M9", 172.160, 200.185],
  ["M9", 212.160, 24.185],
  ["M9", 212.160, 28.185],
  ["M9", 212.160, 32.185],
  ["M9", 212.160, 36.185],
  ["M9", 212.160, 40.185],
  ["M9", 212.160, 64.185],
  ["M9", 212.160, 68.185],
  ["M9", 212.160, 72.185],
  ["M9", 212.160, 76.185],
  ["M9", 212.160, 80.185],
  ["M9", 212.160, 104.185],
  ["M9", 212.160, 108.185],
  ["M9", 212.160, 112.185],
  ["M9", 212.160, 116.185],
  ["M9", 212.160, 120.185],
  ["M9", 212.160, 144.185],
  ["M9", 212.160, 148.185],
  ["M9", 212.160, 152.185],
  ["M9", 212.160, 156.185],
  ["M9", 212.160, 160.185],
  ["M9", 212.160, 184.185],
  ["M9", 212.160, 188.185],
  ["M9", 212.160, 192.185],
  ["M9", 212.160, 196.185],
  ["M9", 212.160, 200.185],
  ["M9", 252.160, 24.185],
  ["M9", 252.160, 28.185],
  ["M9", 252.160, 32.185],
  ["M9", 252.160, 36.185],
  ["M9", 252.160, 40.185],
  ["M9", 252.160, 64.185],
  ["M9", 252.160, 68.185],
  ["M9", 252.160, 72.185],
  ["M9", 252.160, 76.185],
  ["M9", 252.160, 80.185],
  ["M9", 252.160, 104.185],
  ["M9", 252.160, 108.185],
  ["M9", 252.160, 112.185],
  ["M9", 252.160, 116.185],
  ["M9", 252.160, 120.185],
  ["M9", 252.160, 144.185],
  ["M9", 252.160, 148.185],
  ["M9", 252.160, 152.185],
  ["M9", 252.160, 156.185],
  ["M9", 252.160, 160.185],
  ["M9", 252.160, 184.185],
  ["M9", 252.160, 188.185],
  ["M9", 252.160, 192.185],
  ["M9", 252.160, 196.185],
  ["M9", 252.160, 200.185],
  ["M9", 292.160, 24.185],
  ["M9", 292.160, 28.185],
  ["M9", 292.160, 32.185],
  ["M9", 292.160, 36.185],
  ["M9", 292.160, 40.185],
  ["M9", 292.160, 64.185],
  ["M9", 292.160, 68.185],
  ["M9", 292.160, 72.185],
  ["M9", 292.160, 76.185],
  ["M9", 292.160, 80.185],
  ["M9", 292.160, 104.185],
  ["M9", 292.160, 108.185],
  ["M9", 292.160, 112.185],
  ["M9", 292.160, 116.185],
  ["M9", 292.160, 120.185],
  ["M9", 292.160, 144.185],
  ["M9", 292.160, 148.185],
  ["M9", 292.160, 152.185],
  ["M9", 292.160, 156.185],
  ["M9", 292.160, 160.185],
  ["M9", 292.160, 184.185],
  ["M9", 292.160, 188.185],
  ["M9", 292.160, 192.185],
  ["M9", 292.160, 196.185],
  ["M9", 292.160, 200.185],
]
