# The chip grid feeds the mesh at points on each M9 strap every 50 um (Fleabane-TLB specification,
# section Power), from y = 25 um up. They lie on the centre lines of the power grid's M9 straps and
# must move with them. The block below is generated: scripts/power_sources.py writes it from the
# top's final DEF.
[power]
sources.VDD = [
    ["M9", 11.208, 25.0], ["M9", 11.208, 75.0], ["M9", 11.208, 125.0], ["M9", 11.208, 175.0], ["M9", 11.208, 225.0], ["M9", 11.208, 275.0],
    ["M9", 36.208, 25.0], ["M9", 36.208, 75.0], ["M9", 36.208, 125.0], ["M9", 36.208, 175.0], ["M9", 36.208, 225.0], ["M9", 36.208, 275.0],
    ["M9", 61.208, 25.0], ["M9", 61.208, 75.0], ["M9", 61.208, 125.0], ["M9", 61.208, 175.0], ["M9", 61.208, 225.0], ["M9", 61.208, 275.0],
    ["M9", 86.208, 25.0], ["M9", 86.208, 75.0], ["M9", 86.208, 125.0], ["M9", 86.208, 175.0], ["M9", 86.208, 225.0], ["M9", 86.208, 275.0],
    ["M9", 111.208, 25.0], ["M9", 111.208, 75.0], ["M9", 111.208, 125.0], ["M9", 111.208, 175.0], ["M9", 111.208, 225.0], ["M9", 111.208, 275.0],
    ["M9", 136.208, 25.0], ["M9", 136.208, 75.0], ["M9", 136.208, 125.0], ["M9", 136.208, 175.0], ["M9", 136.208, 225.0], ["M9", 136.208, 275.0],
    ["M9", 161.208, 25.0], ["M9", 161.208, 75.0], ["M9", 161.208, 125.0], ["M9", 161.208, 175.0], ["M9", 161.208, 225.0], ["M9", 161.208, 275.0],
    ["M9", 186.208, 25.0], ["M9", 186.208, 75.0], ["M9", 186.208, 125.0], ["M9", 186.208, 175.0], ["M9", 186.208, 225.0], ["M9", 186.208, 275.0],
    ["M9", 211.208, 25.0], ["M9", 211.208, 75.0], ["M9", 211.208, 125.0], ["M9", 211.208, 175.0], ["M9", 211.208, 225.0], ["M9", 211.208, 275.0],
    ["M9", 236.208, 25.0], ["M9", 236.208, 75.0], ["M9", 236.208, 125.0], ["M9", 236.208, 175.0], ["M9", 236.208, 225.0], ["M9", 236.208, 275.0],
    ["M9", 261.208, 25.0], ["M9", 261.208, 75.0], ["M9", 261.208, 125.0], ["M9", 261.208, 175.0], ["M9", 261.208, 225.0], ["M9", 261.208, 275.0],
    ["M9", 286.208, 25.0], ["M9", 286.208, 75.0], ["M9", 286.208, 125.0], ["M9", 286.208, 175.0], ["M9", 286.208, 225.0], ["M9", 286.208, 275.0],
    ["M9", 311.208, 25.0], ["M9", 311.208, 75.0], ["M9", 311.208, 125.0], ["M9", 311.208, 175.0], ["M9", 311.208, 225.0], ["M9", 311.208, 275.0],
    ["M9", 336.208, 25.0], ["M9", 336.208, 75.0], ["M9", 336.208, 125.0], ["M9", 336.208, 175.0], ["M9", 336.208, 225.0], ["M9", 336.208, 275.0],
    ["M9", 361.208, 25.0], ["M9", 361.208, 75.0], ["M9", 361.208, 125.0], ["M9", 361.208, 175.0], ["M9", 361.208, 225.0], ["M9", 361.208, 275.0],
    ["M9", 386.208, 25.0], ["M9", 386.208, 75.0], ["M9", 386.208, 125.0], ["M9", 386.208, 175.0], ["M9", 386.208, 225.0], ["M9", 386.208, 275.0],
    ["M9", 411.208, 25.0], ["M9", 411.208, 75.0], ["M9", 411.208, 125.0], ["M9", 411.208, 175.0], ["M9", 411.208, 225.0], ["M9", 411.208, 275.0],
    ["M9", 436.208, 25.0], ["M9", 436.208, 75.0], ["M9", 436.208, 125.0], ["M9", 436.208, 175.0], ["M9", 436.208, 225.0], ["M9", 436.208, 275.0],
    ["M9", 461.208, 25.0], ["M9", 461.208, 75.0], ["M9", 461.208, 125.0], ["M9", 461.208, 175.0], ["M9", 461.208, 225.0], ["M9", 461.208, 275.0],
    ["M9", 486.208, 25.0], ["M9", 486.208, 75.0], ["M9", 486.208, 125.0], ["M9", 486.208, 175.0], ["M9", 486.208, 225.0], ["M9", 486.208, 275.0],
    ["M9", 511.208, 25.0], ["M9", 511.208, 75.0], ["M9", 511.208, 125.0], ["M9", 511.208, 175.0], ["M9", 511.208, 225.0], ["M9", 511.208, 275.0],
    ["M9", 536.208, 25.0], ["M9", 536.208, 75.0], ["M9", 536.208, 125.0], ["M9", 536.208, 175.0], ["M9", 536.208, 225.0], ["M9", 536.208, 275.0],
    ["M9", 561.208, 25.0], ["M9", 561.208, 75.0], ["M9", 561.208, 125.0], ["M9", 561.208, 175.0], ["M9", 561.208, 225.0], ["M9", 561.208, 275.0],
    ["M9", 586.208, 25.0], ["M9", 586.208, 75.0], ["M9", 586.208, 125.0], ["M9", 586.208, 175.0], ["M9", 586.208, 225.0], ["M9", 586.208, 275.0],
    ["M9", 611.208, 25.0], ["M9", 611.208, 75.0], ["M9", 611.208, 125.0], ["M9", 611.208, 175.0], ["M9", 611.208, 225.0], ["M9", 611.208, 275.0],
    ["M9", 636.208, 25.0], ["M9", 636.208, 75.0], ["M9", 636.208, 125.0], ["M9", 636.208, 175.0], ["M9", 636.208, 225.0], ["M9", 636.208, 275.0],
    ["M9", 661.208, 25.0], ["M9", 661.208, 75.0], ["M9", 661.208, 125.0], ["M9", 661.208, 175.0], ["M9", 661.208, 225.0], ["M9", 661.208, 275.0],
    ["M9", 686.208, 25.0], ["M9", 686.208, 75.0], ["M9", 686.208, 125.0], ["M9", 686.208, 175.0], ["M9", 686.208, 225.0], ["M9", 686.208, 275.0],
    ["M9", 711.208, 25.0], ["M9", 711.208, 75.0], ["M9", 711.208, 125.0], ["M9", 711.208, 175.0], ["M9", 711.208, 225.0], ["M9", 711.208, 275.0],
    ["M9", 736.208, 25.0], ["M9", 736.208, 75.0], ["M9", 736.208, 125.0], ["M9", 736.208, 175.0], ["M9", 736.208, 225.0], ["M9", 736.208, 275.0],
    ["M9", 761.208, 25.0], ["M9", 761.208, 75.0], ["M9", 761.208, 125.0], ["M9", 761.208, 175.0], ["M9", 761.208, 225.0], ["M9", 761.208, 275.0],
    ["M9", 786.208, 25.0], ["M9", 786.208, 75.0], ["M9", 786.208, 125.0], ["M9", 786.208, 175.0], ["M9", 786.208, 225.0], ["M9", 786.208, 275.0],
    ["M9", 811.208, 25.0], ["M9", 811.208, 75.0], ["M9", 811.208, 125.0], ["M9", 811.208, 175.0], ["M9", 811.208, 225.0], ["M9", 811.208, 275.0],
    ["M9", 836.208, 25.0], ["M9", 836.208, 75.0], ["M9", 836.208, 125.0], ["M9", 836.208, 175.0], ["M9", 836.208, 225.0], ["M9", 836.208, 275.0],
    ["M9", 861.208, 25.0], ["M9", 861.208, 75.0], ["M9", 861.208, 125.0], ["M9", 861.208, 175.0], ["M9", 861.208, 225.0], ["M9", 861.208, 275.0],
]
sources.VSS = [
    ["M9", 15.208, 25.0], ["M9", 15.208, 75.0], ["M9", 15.208, 125.0], ["M9", 15.208, 175.0], ["M9", 15.208, 225.0], ["M9", 15.208, 275.0],
    ["M9", 40.208, 25.0], ["M9", 40.208, 75.0], ["M9", 40.208, 125.0], ["M9", 40.208, 175.0], ["M9", 40.208, 225.0], ["M9", 40.208, 275.0],
    ["M9", 65.208, 25.0], ["M9", 65.208, 75.0], ["M9", 65.208, 125.0], ["M9", 65.208, 175.0], ["M9", 65.208, 225.0], ["M9", 65.208, 275.0],
    ["M9", 90.208, 25.0], ["M9", 90.208, 75.0], ["M9", 90.208, 125.0], ["M9", 90.208, 175.0], ["M9", 90.208, 225.0], ["M9", 90.208, 275.0],
    ["M9", 115.208, 25.0], ["M9", 115.208, 75.0], ["M9", 115.208, 125.0], ["M9", 115.208, 175.0], ["M9", 115.208, 225.0], ["M9", 115.208, 275.0],
    ["M9", 140.208, 25.0], ["M9", 140.208, 75.0], ["M9", 140.208, 125.0], ["M9", 140.208, 175.0], ["M9", 140.208, 225.0], ["M9", 140.208, 275.0],
    ["M9", 165.208, 25.0], ["M9", 165.208, 75.0], ["M9", 165.208, 125.0], ["M9", 165.208, 175.0], ["M9", 165.208, 225.0], ["M9", 165.208, 275.0],
    ["M9", 190.208, 25.0], ["M9", 190.208, 75.0], ["M9", 190.208, 125.0], ["M9", 190.208, 175.0], ["M9", 190.208, 225.0], ["M9", 190.208, 275.0],
    ["M9", 215.208, 25.0], ["M9", 215.208, 75.0], ["M9", 215.208, 125.0], ["M9", 215.208, 175.0], ["M9", 215.208, 225.0], ["M9", 215.208, 275.0],
    ["M9", 240.208, 25.0], ["M9", 240.208, 75.0], ["M9", 240.208, 125.0], ["M9", 240.208, 175.0], ["M9", 240.208, 225.0], ["M9", 240.208, 275.0],
    ["M9", 265.208, 25.0], ["M9", 265.208, 75.0], ["M9", 265.208, 125.0], ["M9", 265.208, 175.0], ["M9", 265.208, 225.0], ["M9", 265.208, 275.0],
    ["M9", 290.208, 25.0], ["M9", 290.208, 75.0], ["M9", 290.208, 125.0], ["M9", 290.208, 175.0], ["M9", 290.208, 225.0], ["M9", 290.208, 275.0],
    ["M9", 315.208, 25.0], ["M9", 315.208, 75.0], ["M9", 315.208, 125.0], ["M9", 315.208, 175.0], ["M9", 315.208, 225.0], ["M9", 315.208, 275.0],
    ["M9", 340.208, 25.0], ["M9", 340.208, 75.0], ["M9", 340.208, 125.0], ["M9", 340.208, 175.0], ["M9", 340.208, 225.0], ["M9", 340.208, 275.0],
    ["M9", 365.208, 25.0], ["M9", 365.208, 75.0], ["M9", 365.208, 125.0], ["M9", 365.208, 175.0], ["M9", 365.208, 225.0], ["M9", 365.208, 275.0],
    ["M9", 390.208, 25.0], ["M9", 390.208, 75.0], ["M9", 390.208, 125.0], ["M9", 390.208, 175.0], ["M9", 390.208, 225.0], ["M9", 390.208, 275.0],
    ["M9", 415.208, 25.0], ["M9", 415.208, 75.0], ["M9", 415.208, 125.0], ["M9", 415.208, 175.0], ["M9", 415.208, 225.0], ["M9", 415.208, 275.0],
    ["M9", 440.208, 25.0], ["M9", 440.208, 75.0], ["M9", 440.208, 125.0], ["M9", 440.208, 175.0], ["M9", 440.208, 225.0], ["M9", 440.208, 275.0],
    ["M9", 465.208, 25.0], ["M9", 465.208, 75.0], ["M9", 465.208, 125.0], ["M9", 465.208, 175.0], ["M9", 465.208, 225.0], ["M9", 465.208, 275.0],
    ["M9", 490.208, 25.0], ["M9", 490.208, 75.0], ["M9", 490.208, 125.0], ["M9", 490.208, 175.0], ["M9", 490.208, 225.0], ["M9", 490.208, 275.0],
    ["M9", 515.208, 25.0], ["M9", 515.208, 75.0], ["M9", 515.208, 125.0], ["M9", 515.208, 175.0], ["M9", 515.208, 225.0], ["M9", 515.208, 275.0],
    ["M9", 540.208, 25.0], ["M9", 540.208, 75.0], ["M9", 540.208, 125.0], ["M9", 540.208, 175.0], ["M9", 540.208, 225.0], ["M9", 540.208, 275.0],
    ["M9", 565.208, 25.0], ["M9", 565.208, 75.0], ["M9", 565.208, 125.0], ["M9", 565.208, 175.0], ["M9", 565.208, 225.0], ["M9", 565.208, 275.0],
    ["M9", 590.208, 25.0], ["M9", 590.208, 75.0], ["M9", 590.208, 125.0], ["M9", 590.208, 175.0], ["M9", 590.208, 225.0], ["M9", 590.208, 275.0],
    ["M9", 615.208, 25.0], ["M9", 615.208, 75.0], ["M9", 615.208, 125.0], ["M9", 615.208, 175.0], ["M9", 615.208, 225.0], ["M9", 615.208, 275.0],
    ["M9", 640.208, 25.0], ["M9", 640.208, 75.0], ["M9", 640.208, 125.0], ["M9", 640.208, 175.0], ["M9", 640.208, 225.0], ["M9", 640.208, 275.0],
    ["M9", 665.208, 25.0], ["M9", 665.208, 75.0], ["M9", 665.208, 125.0], ["M9", 665.208, 175.0], ["M9", 665.208, 225.0], ["M9", 665.208, 275.0],
    ["M9", 690.208, 25.0], ["M9", 690.208, 75.0], ["M9", 690.208, 125.0], ["M9", 690.208, 175.0], ["M9", 690.208, 225.0], ["M9", 690.208, 275.0],
    ["M9", 715.208, 25.0], ["M9", 715.208, 75.0], ["M9", 715.208, 125.0], ["M9", 715.208, 175.0], ["M9", 715.208, 225.0], ["M9", 715.208, 275.0],
    ["M9", 740.208, 25.0], ["M9", 740.208, 75.0], ["M9", 740.208, 125.0], ["M9", 740.208, 175.0], ["M9", 740.208, 225.0], ["M9", 740.208, 275.0],
    ["M9", 765.208, 25.0], ["M9", 765.208, 75.0], ["M9", 765.208, 125.0], ["M9", 765.208, 175.0], ["M9", 765.208, 225.0], ["M9", 765.208, 275.0],
    ["M9", 790.208, 25.0], ["M9", 790.208, 75.0], ["M9", 790.208, 125.0], ["M9", 790.208, 175.0], ["M9", 790.208, 225.0], ["M9", 790.208, 275.0],
    ["M9", 815.208, 25.0], ["M9", 815.208, 75.0], ["M9", 815.208, 125.0], ["M9", 815.208, 175.0], ["M9", 815.208, 225.0], ["M9", 815.208, 275.0],
    ["M9", 840.208, 25.0], ["M9", 840.208, 75.0], ["M9", 840.208, 125.0], ["M9", 840.208, 175.0], ["M9", 840.208, 225.0], ["M9", 840.208, 275.0],
    ["M9", 865.208, 25.0], ["M9", 865.208, 75.0], ["M9", 865.208, 125.0], ["M9", 865.208, 175.0], ["M9", 865.208, 225.0], ["M9", 865.208, 275.0],
]
