# Paragonite-LDC block: power analysis on the block's outline, shared by the block and its metal-only changes

[power]
workload = "test=worst"
# Each SRAM's own view gives about 2.85 mW at the worst-case workload; the rest of the 3 mW that the
# specification assumes for an SRAM is added here.
macro_mw.fakeram7_256x256 = 0.15
# Bumps stand on every M9 strap of their net, 40 um apart along it and staggered between VDD and VSS
# straps; each 16 um pad feeds its strap at three points 6 um apart.
sources.VDD = [
    ["M9", 24.66, 24.00], ["M9", 24.66, 30.00], ["M9", 24.66, 36.00], ["M9", 24.66, 64.00],
    ["M9", 24.66, 70.00], ["M9", 24.66, 76.00], ["M9", 24.66, 104.00], ["M9", 24.66, 110.00],
    ["M9", 24.66, 116.00], ["M9", 24.66, 144.00], ["M9", 24.66, 150.00], ["M9", 24.66, 156.00],
    ["M9", 54.66, 24.00], ["M9", 54.66, 30.00], ["M9", 54.66, 36.00], ["M9", 54.66, 64.00],
    ["M9", 54.66, 70.00], ["M9", 54.66, 76.00], ["M9", 54.66, 104.00], ["M9", 54.66, 110.00],
    ["M9", 54.66, 116.00], ["M9", 54.66, 144.00], ["M9", 54.66, 150.00], ["M9", 54.66, 156.00],
    ["M9", 84.66, 24.00], ["M9", 84.66, 30.00], ["M9", 84.66, 36.00], ["M9", 84.66, 64.00],
    ["M9", 84.66, 70.00], ["M9", 84.66, 76.00], ["M9", 84.66, 104.00], ["M9", 84.66, 110.00],
    ["M9", 84.66, 116.00], ["M9", 84.66, 144.00], ["M9", 84.66, 150.00], ["M9", 84.66, 156.00],
    ["M9", 114.66, 24.00], ["M9", 114.66, 30.00], ["M9", 114.66, 36.00], ["M9", 114.66, 64.00],
    ["M9", 114.66, 70.00], ["M9", 114.66, 76.00], ["M9", 114.66, 104.00], ["M9", 114.66, 110.00],
    ["M9", 114.66, 116.00], ["M9", 114.66, 144.00], ["M9", 114.66, 150.00], ["M9", 114.66, 156.00],
    ["M9", 144.66, 24.00], ["M9", 144.66, 30.00], ["M9", 144.66, 36.00], ["M9", 144.66, 64.00],
    ["M9", 144.66, 70.00], ["M9", 144.66, 76.00], ["M9", 144.66, 104.00], ["M9", 144.66, 110.00],
    ["M9", 144.66, 116.00], ["M9", 144.66, 144.00], ["M9", 144.66, 150.00], ["M9", 144.66, 156.00],
    ["M9", 174.66, 24.00], ["M9", 174.66, 30.00], ["M9", 174.66, 36.00], ["M9", 174.66, 64.00],
    ["M9", 174.66, 70.00], ["M9", 174.66, 76.00], ["M9", 174.66, 104.00], ["M9", 174.66, 110.00],
    ["M9", 174.66, 116.00], ["M9", 174.66, 144.00], ["M9", 174.66, 150.00], ["M9", 174.66, 156.00],
    ["M9", 204.66, 24.00], ["M9", 204.66, 30.00], ["M9", 204.66, 36.00], ["M9", 204.66, 64.00],
    ["M9", 204.66, 70.00], ["M9", 204.66, 76.00], ["M9", 204.66, 104.00], ["M9", 204.66, 110.00],
    ["M9", 204.66, 116.00], ["M9", 204.66, 144.00], ["M9", 204.66, 150.00], ["M9", 204.66, 156.00],
    ["M9", 234.66, 24.00], ["M9", 234.66, 30.00], ["M9", 234.66, 36.00], ["M9", 234.66, 64.00],
    ["M9", 234.66, 70.00], ["M9", 234.66, 76.00], ["M9", 234.66, 104.00], ["M9", 234.66, 110.00],
    ["M9", 234.66, 116.00], ["M9", 234.66, 144.00], ["M9", 234.66, 150.00], ["M9", 234.66, 156.00],
    ["M9", 264.66, 24.00], ["M9", 264.66, 30.00], ["M9", 264.66, 36.00], ["M9", 264.66, 64.00],
    ["M9", 264.66, 70.00], ["M9", 264.66, 76.00], ["M9", 264.66, 104.00], ["M9", 264.66, 110.00],
    ["M9", 264.66, 116.00], ["M9", 264.66, 144.00], ["M9", 264.66, 150.00], ["M9", 264.66, 156.00],
    ["M9", 294.66, 24.00], ["M9", 294.66, 30.00], ["M9", 294.66, 36.00], ["M9", 294.66, 64.00],
    ["M9", 294.66, 70.00], ["M9", 294.66, 76.00], ["M9", 294.66, 104.00], ["M9", 294.66, 110.00],
    ["M9", 294.66, 116.00], ["M9", 294.66, 144.00], ["M9", 294.66, 150.00], ["M9", 294.66, 156.00],
]
sources.VSS = [
    ["M9", 9.66, 39.00], ["M9", 9.66, 45.00], ["M9", 9.66, 51.00], ["M9", 9.66, 79.00],
    ["M9", 9.66, 85.00], ["M9", 9.66, 91.00], ["M9", 9.66, 119.00], ["M9", 9.66, 125.00],
    ["M9", 9.66, 131.00], ["M9", 9.66, 159.00], ["M9", 9.66, 165.00], ["M9", 9.66, 171.00],
    ["M9", 39.66, 39.00], ["M9", 39.66, 45.00], ["M9", 39.66, 51.00], ["M9", 39.66, 79.00],
    ["M9", 39.66, 85.00], ["M9", 39.66, 91.00], ["M9", 39.66, 119.00], ["M9", 39.66, 125.00],
    ["M9", 39.66, 131.00], ["M9", 39.66, 159.00], ["M9", 39.66, 165.00], ["M9", 39.66, 171.00],
    ["M9", 69.66, 39.00], ["M9", 69.66, 45.00], ["M9", 69.66, 51.00], ["M9", 69.66, 79.00],
    ["M9", 69.66, 85.00], ["M9", 69.66, 91.00], ["M9", 69.66, 119.00], ["M9", 69.66, 125.00],
    ["M9", 69.66, 131.00], ["M9", 69.66, 159.00], ["M9", 69.66, 165.00], ["M9", 69.66, 171.00],
    ["M9", 99.66, 39.00], ["M9", 99.66, 45.00], ["M9", 99.66, 51.00], ["M9", 99.66, 79.00],
    ["M9", 99.66, 85.00], ["M9", 99.66, 91.00], ["M9", 99.66, 119.00], ["M9", 99.66, 125.00],
    ["M9", 99.66, 131.00], ["M9", 99.66, 159.00], ["M9", 99.66, 165.00], ["M9", 99.66, 171.00],
    ["M9", 129.66, 39.00], ["M9", 129.66, 45.00], ["M9", 129.66, 51.00], ["M9", 129.66, 79.00],
    ["M9", 129.66, 85.00], ["M9", 129.66, 91.00], ["M9", 129.66, 119.00], ["M9", 129.66, 125.00],
    ["M9", 129.66, 131.00], ["M9", 129.66, 159.00], ["M9", 129.66, 165.00], ["M9", 129.66, 171.00],
    ["M9", 159.66, 39.00], ["M9", 159.66, 45.00], ["M9", 159.66, 51.00], ["M9", 159.66, 79.00],
    ["M9", 159.66, 85.00], ["M9", 159.66, 91.00], ["M9", 159.66, 119.00], ["M9", 159.66, 125.00],
    ["M9", 159.66, 131.00], ["M9", 159.66, 159.00], ["M9", 159.66, 165.00], ["M9", 159.66, 171.00],
    ["M9", 189.66, 39.00], ["M9", 189.66, 45.00], ["M9", 189.66, 51.00], ["M9", 189.66, 79.00],
    ["M9", 189.66, 85.00], ["M9", 189.66, 91.00], ["M9", 189.66, 119.00], ["M9", 189.66, 125.00],
    ["M9", 189.66, 131.00], ["M9", 189.66, 159.00], ["M9", 189.66, 165.00], ["M9", 189.66, 171.00],
    ["M9", 219.66, 39.00], ["M9", 219.66, 45.00], ["M9", 219.66, 51.00], ["M9", 219.66, 79.00],
    ["M9", 219.66, 85.00], ["M9", 219.66, 91.00], ["M9", 219.66, 119.00], ["M9", 219.66, 125.00],
    ["M9", 219.66, 131.00], ["M9", 219.66, 159.00], ["M9", 219.66, 165.00], ["M9", 219.66, 171.00],
    ["M9", 249.66, 39.00], ["M9", 249.66, 45.00], ["M9", 249.66, 51.00], ["M9", 249.66, 79.00],
    ["M9", 249.66, 85.00], ["M9", 249.66, 91.00], ["M9", 249.66, 119.00], ["M9", 249.66, 125.00],
    ["M9", 249.66, 131.00], ["M9", 249.66, 159.00], ["M9", 249.66, 165.00], ["M9", 249.66, 171.00],
    ["M9", 279.66, 39.00], ["M9", 279.66, 45.00], ["M9", 279.66, 51.00], ["M9", 279.66, 79.00],
    ["M9", 279.66, 85.00], ["M9", 279.66, 91.00], ["M9", 279.66, 119.00], ["M9", 279.66, 125.00],
    ["M9", 279.66, 131.00], ["M9", 279.66, 159.00], ["M9", 279.66, 165.00], ["M9", 279.66, 171.00],
]
