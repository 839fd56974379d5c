# Supply feed points under the die's bumps, written by scripts/power_sources.py from the routed DEF
[power]
sources.VDD = [
  ["M9", 32.160, 18.110],
  ["M9", 32.160, 22.110],
  ["M9", 32.160, 26.110],
  ["M9", 32.160, 30.110],
  ["M9", 32.160, 34.110],
  ["M9", 32.160, 58.110],
  ["M9", 32.160, 62.110],
  ["M9", 32.160, 66.110],
  ["M9", 32.160, 70.110],
  ["M9", 32.160, 74.110],
  ["M9", 32.160, 98.110],
  ["M9", 32.160, 102.110],
  ["M9", 32.160, 106.110],
  ["M9", 32.160, 110.110],
  ["M9", 32.160, 114.110],
  ["M9", 32.160, 138.110],
  ["M9", 32.160, 142.110],
  ["M9", 32.160, 146.110],
  ["M9", 32.160, 150.110],
  ["M9", 32.160, 154.110],
  ["M9", 32.160, 178.110],
  ["M9", 32.160, 182.110],
  ["M9", 32.160, 186.110],
  ["M9", 32.160, 190.110],
  ["M9", 32.160, 194.110],
  ["M9", 72.160, 18.110],
  ["M9", 72.160, 22.110],
  ["M9", 72.160, 26.110],
  ["M9", 72.160, 30.110],
  ["M9", 72.160, 34.110],
  ["M9", 72.160, 58.110],
  ["M9", 72.160, 62.110],
  ["M9", 72.160, 66.110],
  ["M9", 72.160, 70.110],
  ["M9", 72.160, 74.110],
  ["M9", 72.160, 98.110],
  ["M9", 72.160, 102.110],
  ["M9", 72.160, 106.110],
  ["M9", 72.160, 110.110],
  ["M9", 72.160, 114.110],
  ["M9", 72.160, 138.110],
  ["M9", 72.160, 142.110],
  ["M9", 72.160, 146.110],
  ["M9", 72.160, 150.110],
  ["M9", 72.160, 154.110],
  ["M9", 72.160, 178.110],
  ["M9", 72.160, 182.110],
  ["M9", 72.160, 186.110],
  ["M9", 72.160, 190.110],
  ["M9", 72.160, 194.110],
  ["M9", 112.160, 18.110],
  ["M9", 112.160, 22.110],
  ["M9", 112.160, 26.110],
  ["M9", 112.160, 30.110],
  ["M9", 112.160, 34.110],
  ["M9", 112.160, 58.110],
  ["M9", 112.160, 62.110],
  ["M9", 112.160, 66.110],
  ["M9", 112.160, 70.110],
  ["M9", 112.160, 74.110],
  ["M9", 112.160, 98.110],
  ["M9", 112.160, 102.110],
  ["M9", 112.160, 106.110],
  ["M9", 112.160, 110.110],
  ["M9", 112.160, 114.110],
  ["M9", 112.160, 138.110],
  ["M9", 112.160, 142.110],
  ["M9", 112.160, 146.110],
  ["M9", 112.160, 150.110],
  ["M9", 112.160, 154.110],
  ["M9", 112.160, 178.110],
  ["M9", 112.160, 182.110],
  ["M9", 112.160, 186.110],
  ["M9", 112.160, 190.110],
  ["M9", 112.160, 194.110],
  ["M9", 152.160, 18.110],
  ["M9", 152.160, 22.110],
  ["M9", 152.160, 26.110],
  ["M9", 152.160, 30.110],
  ["M9", 152.160, 34.110],
  ["M9", 152.160, 58.110],
  ["M9", 152.160, 62.110],
  ["M9", 152.160, 66.110],
  ["M9", 152.160, 70.110],
  ["M9", 152.160, 74.110],
  ["M9", 152.160, 98.110],
  ["M9", 152.160, 102.110],
  ["M9", 152.160, 106.110],
  ["M9", 152.160, 110.110],
  ["M9", 152.160, 114.110],
  ["M9", 152.160, 138.110],
  ["M9", 152.160, 142.110],
  ["M9", 152.160, 146.110],
  ["M9", 152.160, 150.110],
  ["M9", 152.160, 154.110],
  ["M9", 152.160, 178.110],
  ["M9", 152.160, 182.110],
  ["M9", 152.160, 186.110],
  ["M9", 152.160, 190.110],
  ["M9", 152.160, 194.110],
  ["M9", 192.160, 18.110],
  ["M9", 192.160, 22.110],
  ["M9", 192.160, 26.110],
  ["M9", 192.160, 30.110],
  ["M9", 192.160, 34.110],
  ["M9", 192.160, 58.110],
  ["M9", 192.160, 62.110],
  ["M9", 192.160, 66.110],
  ["M9", 192.160, 70.110],
  ["M9", 192.160, 74.110],
  ["M9", 192.160, 98.110],
  ["M9", 192.160, 102.110],
  ["M9", 192.160, 106.110],
  ["M9", 192.160, 110.110],
  ["M9", 192.160, 114.110],
  ["M9", 192.160, 138.110],
  ["M9", 192.160, 142.110],
  ["M9", 192.160, 146.110],
  ["M9", 192.160, 150.110],
  ["M9", 192.160, 154.110],
  ["M9", 192.160, 178.110],
  ["M9", 192.160, 182.110],
  ["M9", 192.160, 186.110],
  ["M9", 192.160, 190.110],
  ["M9", 192.160, 194.110],
  ["M9", 232.160, 18.110],
  ["M9", 232.160, 22.110],
  ["M9", 232.160, 26.110],
  ["M9", 232.160, 30.110],
  ["M9", 232.160, 34.110],
  ["M9", 232.160, 58.110],
  ["M9", 232.160, 62.110],
  ["M9", 232.160, 66.110],
  ["M9", 232.160, 70.110],
  ["M9", 232.160, 74.110],
  ["M9", 232.160, 98.110],
  ["M9", 232.160, 102.110],
  ["M9", 232.160, 106.110],
  ["M9", 232.160, 110.110],
  ["M9", 232.160, 114.110],
  ["M9", 232.160, 138.110],
  ["M9", 232.160, 142.110],
  ["M9", 232.160, 146.110],
  ["M9", 232.160, 150.110],
  ["M9", 232.160, 154.110],
  ["M9", 232.160, 178.110],
  ["M9", 232.160, 182.110],
  ["M9", 232.160, 186.110],
  ["M9", 232.160, 190.110],
  ["M9", 232.160, 194.110],
  ["M9", 272.160, 18.110],
  ["M9", 272.160, 22.110],
  ["M9", 272.160, 26.110],
  ["M9", 272.160, 30.110],
  ["M9", 272.160, 34.110],
  ["M9", 272.160, 58.110],
  ["M9", 272.160, 62.110],
  ["M9", 272.160, 66.110],
  ["M9", 272.160, 70.110],
  ["M9", 272.160, 74.110],
  ["M9", 272.160, 98.110],
  ["M9", 272.160, 102.110],
  ["M9", 272.160, 106.110],
  ["M9", 272.160, 110.110],
  ["M9", 272.160, 114.110],
  ["M9", 272.160, 138.110],
  ["M9", 272.160, 142.110],
  ["M9", 272.160, 146.110],
  ["M9", 272.160, 150.110],
  ["M9", 272.160, 154.110],
  ["M9", 272.160, 178.110],
  ["M9", 272.160, 182.110],
  ["M9", 272.160, 186.110],
  ["M9", 272.160, 190.110],
  ["M9", 272.160, 194.110],
]
sources.VSS = [
  ["M9", 12.160, 38.110],
  ["M9", 12.160, 42.110],
  ["M9", 12.160, 46.110],
  ["M9", 12.160, 50.110],
  ["M9", 12.160, 54.110],
  ["M9", 12.160, 78.110],
  ["M9", 12.160, 82.110],
  ["M9", 12.160, 86.110],
  ["M9", 12.160, 90.110],
  ["M9", 12.160, 94.110],
  ["M9", 12.160, 118.110],
  ["M9", 12.160, 122.110],
  ["M9", 12.160, 126.110],
  ["M9", 12.160, 130.110],
  ["M9", 12.160, 134.110],
  ["M9", 12.160, 158.110],
  ["M9", 12.160, 162.110],
  ["M9", 12.160, 166.110],
  ["M9", 12.160, 170.110],
  ["M9", 12.160, 174.110],
  ["M9", 52.160, 38.110],
  ["M9", 52.160, 42.110],
  ["M9", 52.160, 46.110],
  ["M9", 52.160, 50.110],
  ["M9", 52.160, 54.110],
  ["M9", 52.160, 78.110],
  ["M9", 52.160, 82.110],
  ["M9", 52.160, 86.110],
  ["M9", 52.160, 90.110],
  ["M9", 52.160, 94.110],
  ["M9", 52.160, 118.110],
  ["M9", 52.160, 122.110],
  ["M9", 52.160, 126.110],
  ["M9", 52.160, 130.110],
  ["M9", 52.160, 134.110],
  ["M9", 52.160, 158.110],
  ["M9", 52.160, 162.110],
  ["M9", 52.160, 166.110],
  ["M9", 52.160, 170.110],
  ["M9", 52.160, 174.110],
  ["M9", 92.160, 38.110],
  ["M9", 92.160, 42.110],
  ["M9", 92.160, 46.110],
  ["M9", 92.160, 50.110],
  ["M9", 92.160, 54.110],
  ["M9", 92.160, 78.110],
  ["M9", 92.160, 82.110],
  ["M9", 92.160, 86.110],
  ["M9", 92.160, 90.110],
  ["M9", 92.160, 94.110],
  ["M9", 92.160, 118.110],
  ["M9", 92.160, 122.110],
  ["M9", 92.160, 126.110],
  ["M9", 92.160, 130.110],
  ["M9", 92.160, 134.110],
  ["M9", 92.160, 158.110],
  ["M9", 92.160, 162.110],
  ["M9", 92.160, 166.110],
  ["M9", 92.160, 170.110],
  ["M9", 92.160, 174.110],
  ["M9", 132.160, 38.110],
  ["M9", 132.160, 42.110],
  ["M9", 132.160, 46.110],
  ["M9", 132.160, 50.110],
  ["M9", 132.160, 54.110],
  ["M9", 132.160, 78.110],
  ["M9", 132.160, 82.110],
  ["M9", 132.160, 86.110],
  ["M9", 132.160, 90.110],
  ["M9", 132.160, 94.110],
  ["M9", 132.160, 118.110],
  ["M9", 132.160, 122.110],
  ["M9", 132.160, 126.110],
  ["M9", 132.160, 130.110],
  ["M9", 132.160, 134.110],
  ["M9", 132.160, 158.110],
  ["M9", 132.160, 162.110],
  ["M9", 132.160, 166.110],
  ["M9", 132.160, 170.110],
  ["M9", 132.160, 174.110],
  ["M9", 172.160, 38.110],
  ["M9", 172.160, 42.110],
  ["M9", 172.160, 46.110],
  ["M9", 172.160, 50.110],
  ["M9", 172.160, 54.110],
  ["M9", 172.160, 78.110],
  ["M9", 172.160, 82.110],
  ["M9", 172.160, 86.110],
  ["M9", 172.160, 90.110],
  ["M9", 172.160, 94.110],
  ["M9", 172.160, 118.110],
  ["M9", 172.160, 122.110],
  ["M9", 172.160, 126.110],
  ["M9", 172.160, 130.110],
  ["M9", 172.160, 134.110],
  ["M9", 172.160, 158.110],
  ["M9", 172.160, 162.110],
  ["M9", 172.160, 166.110],
  ["M9", 172.160, 170.110],
  ["M9", 172.160, 174.110],
  ["M9", 212.160, 38.110],
  ["M9", 212.160, 42.110],
  ["M9", 212.160, 46.110],
  ["M9", 212.160, 50.110],
  ["M9", 212.160, 54.110],
  ["M9", 212.160, 78.110],
  ["M9", 212.160, 82.110],
  ["M9", 212.160, 86.110],
  ["M9", 212.160, 90.110],
  ["M9", 212.160, 94.110],
  ["M9", 212.160, 118.110],
  ["M9", 212.160, 122.110],
  ["M9", 212.160, 126.110],
  ["M9", 212.160, 130.110],
  ["M9", 212.160, 134.110],
  ["M9", 212.160, 158.110],
  ["M9", 212.160, 162.110],
  ["M9", 212.160, 166.110],
  ["M9", 212.160, 170.110],
  ["M9", 212.160, 174.110],
  ["M9", 252.160, 38.110],
  ["M9", 252.160, 42.110],
  ["M9", 252.160, 46.110],
  ["M9", 252.160, 50.110],
  ["M9", 252.160, 54.110],
  ["M9", 252.160, 78.110],
  ["M9", 252.160, 82.110],
  ["M9", 252.160, 86.110],
  ["M9", 252.160, 90.110],
  ["M9", 252.160, 94.110],
  ["M9", 252.160, 118.110],
  ["M9", 252.160, 122.110],
  ["M9", 252.160, 126.110],
  ["M9", 252.160, 130.110],
  ["M9", 252.160, 134.110],
  ["M9", 252.160, 158.110],
  ["M9", 252.160, 162.110],
  ["M9", 252.160, 166.110],
  ["M9", 252.160, 170.110],
  ["M9", 252.160, 174.110],
]
