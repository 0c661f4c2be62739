# Written by scripts/supply_sources.py from the routed DEF: the supply feed points
# where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins.
# Straps 10 um wide, every 190 um for each net, VDD from y = 100 um and VSS from y = 195 um.
[power]
sources.VDD = [
    ["TopMetal1", 7.66, 100.0], ["TopMetal1", 71.56, 100.0], ["TopMetal1", 147.16, 100.0], ["TopMetal1", 222.76, 100.0],
    ["TopMetal1", 298.36, 100.0], ["TopMetal1", 373.96, 100.0], ["TopMetal1", 449.56, 100.0], ["TopMetal1", 525.16, 100.0],
    ["TopMetal1", 600.76, 100.0], ["TopMetal1", 676.36, 100.0], ["TopMetal1", 751.96, 100.0], ["TopMetal1", 827.56, 100.0],
    ["TopMetal1", 903.16, 100.0], ["TopMetal1", 978.76, 100.0], ["TopMetal1", 1054.36, 100.0], ["TopMetal1", 1129.96, 100.0],
    ["TopMetal1", 1205.56, 100.0], ["TopMetal1", 1281.16, 100.0], ["TopMetal1", 1356.76, 100.0], ["TopMetal1", 1432.36, 100.0],
    ["TopMetal1", 1507.96, 100.0], ["TopMetal1", 1583.56, 100.0], ["TopMetal1", 1659.16, 100.0], ["TopMetal1", 1734.76, 100.0],
    ["TopMetal1", 1786.58, 100.0], ["TopMetal1", 7.66, 290.0], ["TopMetal1", 71.56, 290.0], ["TopMetal1", 147.16, 290.0],
    ["TopMetal1", 222.76, 290.0], ["TopMetal1", 298.36, 290.0], ["TopMetal1", 373.96, 290.0], ["TopMetal1", 449.56, 290.0],
    ["TopMetal1", 525.16, 290.0], ["TopMetal1", 600.76, 290.0], ["TopMetal1", 676.36, 290.0], ["TopMetal1", 751.96, 290.0],
    ["TopMetal1", 827.56, 290.0], ["TopMetal1", 903.16, 290.0], ["TopMetal1", 978.76, 290.0], ["TopMetal1", 1054.36, 290.0],
    ["TopMetal1", 1129.96, 290.0], ["TopMetal1", 1205.56, 290.0], ["TopMetal1", 1281.16, 290.0], ["TopMetal1", 1356.76, 290.0],
    ["TopMetal1", 1432.36, 290.0], ["TopMetal1", 1507.96, 290.0], ["TopMetal1", 1583.56, 290.0], ["TopMetal1", 1659.16, 290.0],
    ["TopMetal1", 1734.76, 290.0], ["TopMetal1", 1786.58, 290.0], ["TopMetal1", 7.66, 480.0], ["TopMetal1", 71.56, 480.0],
    ["TopMetal1", 147.16, 480.0], ["TopMetal1", 222.76, 480.0], ["TopMetal1", 298.36, 480.0], ["TopMetal1", 373.96, 480.0],
    ["TopMetal1", 449.56, 480.0], ["TopMetal1", 525.16, 480.0], ["TopMetal1", 600.76, 480.0], ["TopMetal1", 676.36, 480.0],
    ["TopMetal1", 751.96, 480.0], ["TopMetal1", 827.56, 480.0], ["TopMetal1", 903.16, 480.0], ["TopMetal1", 978.76, 480.0],
    ["TopMetal1", 1054.36, 480.0], ["TopMetal1", 1129.96, 480.0], ["TopMetal1", 1205.56, 480.0], ["TopMetal1", 1281.16, 480.0],
    ["TopMetal1", 1356.76, 480.0], ["TopMetal1", 1432.36, 480.0], ["TopMetal1", 1507.96, 480.0], ["TopMetal1", 1583.56, 480.0],
    ["TopMetal1", 1659.16, 480.0], ["TopMetal1", 1734.76, 480.0], ["TopMetal1", 1786.58, 480.0], ["TopMetal1", 7.66, 670.0],
    ["TopMetal1", 71.56, 670.0], ["TopMetal1", 147.16, 670.0], ["TopMetal1", 222.76, 670.0], ["TopMetal1", 298.36, 670.0],
    ["TopMetal1", 373.96, 670.0], ["TopMetal1", 449.56, 670.0], ["TopMetal1", 525.16, 670.0], ["TopMetal1", 600.76, 670.0],
    ["TopMetal1", 676.36, 670.0], ["TopMetal1", 751.96, 670.0], ["TopMetal1", 827.56, 670.0], ["TopMetal1", 903.16, 670.0],
    ["TopMetal1", 978.76, 670.0], ["TopMetal1", 1054.36, 670.0], ["TopMetal1", 1129.96, 670.0], ["TopMetal1", 1205.56, 670.0],
    ["TopMetal1", 1281.16, 670.0], ["TopMetal1", 1356.76, 670.0], ["TopMetal1", 1432.36, 670.0], ["TopMetal1", 1507.96, 670.0],
    ["TopMetal1", 1583.56, 670.0], ["TopMetal1", 1659.16, 670.0], ["TopMetal1", 1734.76, 670.0], ["TopMetal1", 1786.58, 670.0],
    ["TopMetal1", 7.66, 860.0], ["TopMetal1", 71.56, 860.0], ["TopMetal1", 147.16, 860.0], ["TopMetal1", 222.76, 860.0],
    ["TopMetal1", 298.36, 860.0], ["TopMetal1", 373.96, 860.0], ["TopMetal1", 449.56, 860.0], ["TopMetal1", 525.16, 860.0],
    ["TopMetal1", 600.76, 860.0], ["TopMetal1", 676.36, 860.0], ["TopMetal1", 751.96, 860.0], ["TopMetal1", 827.56, 860.0],
    ["TopMetal1", 903.16, 860.0], ["TopMetal1", 978.76, 860.0], ["TopMetal1", 1054.36, 860.0], ["TopMetal1", 1129.96, 860.0],
    ["TopMetal1", 1205.56, 860.0], ["TopMetal1", 1281.16, 860.0], ["TopMetal1", 1356.76, 860.0], ["TopMetal1", 1432.36, 860.0],
    ["TopMetal1", 1507.96, 860.0], ["TopMetal1", 1583.56, 860.0], ["TopMetal1", 1659.16, 860.0], ["TopMetal1", 1734.76, 860.0],
    ["TopMetal1", 1786.58, 860.0], ["TopMetal1", 7.66, 1050.0], ["TopMetal1", 71.56, 1050.0], ["TopMetal1", 147.16, 1050.0],
    ["TopMetal1", 222.76, 1050.0], ["TopMetal1", 298.36, 1050.0], ["TopMetal1", 373.96, 1050.0], ["TopMetal1", 449.56, 1050.0],
    ["TopMetal1", 525.16, 1050.0], ["TopMetal1", 600.76, 1050.0], ["TopMetal1", 676.36, 1050.0], ["TopMetal1", 751.96, 1050.0],
    ["TopMetal1", 827.56, 1050.0], ["TopMetal1", 903.16, 1050.0], ["TopMetal1", 978.76, 1050.0], ["TopMetal1", 1054.36, 1050.0],
    ["TopMetal1", 1129.96, 1050.0], ["TopMetal1", 1205.56, 1050.0], ["TopMetal1", 1281.16, 1050.0], ["TopMetal1", 1356.76, 1050.0],
    ["TopMetal1", 1432.36, 1050.0], ["TopMetal1", 1507.96, 1050.0], ["TopMetal1", 1583.56, 1050.0], ["TopMetal1", 1659.16, 1050.0],
    ["TopMetal1", 1734.76, 1050.0], ["TopMetal1", 1786.58, 1050.0],
]
sources.VSS = [
    ["TopMetal1", 14.66, 195.0], ["TopMetal1", 33.76, 195.0], ["TopMetal1", 109.36, 195.0], ["TopMetal1", 184.96, 195.0],
    ["TopMetal1", 260.56, 195.0], ["TopMetal1", 336.16, 195.0], ["TopMetal1", 411.76, 195.0], ["TopMetal1", 487.36, 195.0],
    ["TopMetal1", 562.96, 195.0], ["TopMetal1", 638.56, 195.0], ["TopMetal1", 714.16, 195.0], ["TopMetal1", 789.76, 195.0],
    ["TopMetal1", 865.36, 195.0], ["TopMetal1", 940.96, 195.0], ["TopMetal1", 1016.56, 195.0], ["TopMetal1", 1092.16, 195.0],
    ["TopMetal1", 1167.76, 195.0], ["TopMetal1", 1243.36, 195.0], ["TopMetal1", 1318.96, 195.0], ["TopMetal1", 1394.56, 195.0],
    ["TopMetal1", 1470.16, 195.0], ["TopMetal1", 1545.76, 195.0], ["TopMetal1", 1621.36, 195.0], ["TopMetal1", 1696.96, 195.0],
    ["TopMetal1", 1779.58, 195.0], ["TopMetal1", 14.66, 385.0], ["TopMetal1", 33.76, 385.0], ["TopMetal1", 109.36, 385.0],
    ["TopMetal1", 184.96, 385.0], ["TopMetal1", 260.56, 385.0], ["TopMetal1", 336.16, 385.0], ["TopMetal1", 411.76, 385.0],
    ["TopMetal1", 487.36, 385.0], ["TopMetal1", 562.96, 385.0], ["TopMetal1", 638.56, 385.0], ["TopMetal1", 714.16, 385.0],
    ["TopMetal1", 789.76, 385.0], ["TopMetal1", 865.36, 385.0], ["TopMetal1", 940.96, 385.0], ["TopMetal1", 1016.56, 385.0],
    ["TopMetal1", 1092.16, 385.0], ["TopMetal1", 1167.76, 385.0], ["TopMetal1", 1243.36, 385.0], ["TopMetal1", 1318.96, 385.0],
    ["TopMetal1", 1394.56, 385.0], ["TopMetal1", 1470.16, 385.0], ["TopMetal1", 1545.76, 385.0], ["TopMetal1", 1621.36, 385.0],
    ["TopMetal1", 1696.96, 385.0], ["TopMetal1", 1779.58, 385.0], ["TopMetal1", 14.66, 575.0], ["TopMetal1", 33.76, 575.0],
    ["TopMetal1", 109.36, 575.0], ["TopMetal1", 184.96, 575.0], ["TopMetal1", 260.56, 575.0], ["TopMetal1", 336.16, 575.0],
    ["TopMetal1", 411.76, 575.0], ["TopMetal1", 487.36, 575.0], ["TopMetal1", 562.96, 575.0], ["TopMetal1", 638.56, 575.0],
    ["TopMetal1", 714.16, 575.0], ["TopMetal1", 789.76, 575.0], ["TopMetal1", 865.36, 575.0], ["TopMetal1", 940.96, 575.0],
    ["TopMetal1", 1016.56, 575.0], ["TopMetal1", 1092.16, 575.0], ["TopMetal1", 1167.76, 575.0], ["TopMetal1", 1243.36, 575.0],
    ["TopMetal1", 1318.96, 575.0], ["TopMetal1", 1394.56, 575.0], ["TopMetal1", 1470.16, 575.0], ["TopMetal1", 1545.76, 575.0],
    ["TopMetal1", 1621.36, 575.0], ["TopMetal1", 1696.96, 575.0], ["TopMetal1", 1779.58, 575.0], ["TopMetal1", 14.66, 765.0],
    ["TopMetal1", 33.76, 765.0], ["TopMetal1", 109.36, 765.0], ["TopMetal1", 184.96, 765.0], ["TopMetal1", 260.56, 765.0],
    ["TopMetal1", 336.16, 765.0], ["TopMetal1", 411.76, 765.0], ["TopMetal1", 487.36, 765.0], ["TopMetal1", 562.96, 765.0],
    ["TopMetal1", 638.56, 765.0], ["TopMetal1", 714.16, 765.0], ["TopMetal1", 789.76, 765.0], ["TopMetal1", 865.36, 765.0],
    ["TopMetal1", 940.96, 765.0], ["TopMetal1", 1016.56, 765.0], ["TopMetal1", 1092.16, 765.0], ["TopMetal1", 1167.76, 765.0],
    ["TopMetal1", 1243.36, 765.0], ["TopMetal1", 1318.96, 765.0], ["TopMetal1", 1394.56, 765.0], ["TopMetal1", 1470.16, 765.0],
    ["TopMetal1", 1545.76, 765.0], ["TopMetal1", 1621.36, 765.0], ["TopMetal1", 1696.96, 765.0], ["TopMetal1", 1779.58, 765.0],
    ["TopMetal1", 14.66, 955.0], ["TopMetal1", 33.76, 955.0], ["TopMetal1", 109.36, 955.0], ["TopMetal1", 184.96, 955.0],
    ["TopMetal1", 260.56, 955.0], ["TopMetal1", 336.16, 955.0], ["TopMetal1", 411.76, 955.0], ["TopMetal1", 487.36, 955.0],
    ["TopMetal1", 562.96, 955.0], ["TopMetal1", 638.56, 955.0], ["TopMetal1", 714.16, 955.0], ["TopMetal1", 789.76, 955.0],
    ["TopMetal1", 865.36, 955.0], ["TopMetal1", 940.96, 955.0], ["TopMetal1", 1016.56, 955.0], ["TopMetal1", 1092.16, 955.0],
    ["TopMetal1", 1167.76, 955.0], ["TopMetal1", 1243.36, 955.0], ["TopMetal1", 1318.96, 955.0], ["TopMetal1", 1394.56, 955.0],
    ["TopMetal1", 1470.16, 955.0], ["TopMetal1", 1545.76, 955.0], ["TopMetal1", 1621.36, 955.0], ["TopMetal1", 1696.96, 955.0],
    ["TopMetal1", 1779.58, 955.0], ["TopMetal1", 14.66, 1145.0], ["TopMetal1", 33.76, 1145.0], ["TopMetal1", 109.36, 1145.0],
    ["TopMetal1", 184.96, 1145.0], ["TopMetal1", 260.56, 1145.0], ["TopMetal1", 336.16, 1145.0], ["TopMetal1", 411.76, 1145.0],
    ["TopMetal1", 487.36, 1145.0], ["TopMetal1", 562.96, 1145.0], ["TopMetal1", 638.56, 1145.0], ["TopMetal1", 714.16, 1145.0],
    ["TopMetal1", 789.76, 1145.0], ["TopMetal1", 865.36, 1145.0], ["TopMetal1", 940.96, 1145.0], ["TopMetal1", 1016.56, 1145.0],
    ["TopMetal1", 1092.16, 1145.0], ["TopMetal1", 1167.76, 1145.0], ["TopMetal1", 1243.36, 1145.0], ["TopMetal1", 1318.96, 1145.0],
    ["TopMetal1", 1394.56, 1145.0], ["TopMetal1", 1470.16, 1145.0], ["TopMetal1", 1545.76, 1145.0], ["TopMetal1", 1621.36, 1145.0],
    ["TopMetal1", 1696.96, 1145.0], ["TopMetal1", 1779.58, 1145.0],
]
