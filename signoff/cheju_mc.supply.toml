# Written by scripts/supply_sources.py from the routed DEF: the supply feed points
# where the chip's TopMetal2 straps cross the block's TopMetal1 supply pins.
# Straps 10 um wide, every 200 um for each net, VDD from y = 100 um and VSS from y = 200 um.
[power]
sources.VDD = [
    ["TopMetal1", 7.66, 100.0], ["TopMetal1", 71.56, 100.0], ["TopMetal1", 147.16, 100.0], ["TopMetal1", 222.76, 100.0],
    ["TopMetal1", 298.36, 100.0], ["TopMetal1", 373.96, 100.0], ["TopMetal1", 449.56, 100.0], ["TopMetal1", 525.16, 100.0],
    ["TopMetal1", 600.76, 100.0], ["TopMetal1", 676.36, 100.0], ["TopMetal1", 751.96, 100.0], ["TopMetal1", 827.56, 100.0],
    ["TopMetal1", 903.16, 100.0], ["TopMetal1", 978.76, 100.0], ["TopMetal1", 1054.36, 100.0], ["TopMetal1", 1129.96, 100.0],
    ["TopMetal1", 1205.56, 100.0], ["TopMetal1", 1281.16, 100.0], ["TopMetal1", 1356.76, 100.0], ["TopMetal1", 1432.36, 100.0],
    ["TopMetal1", 1507.96, 100.0], ["TopMetal1", 1583.56, 100.0], ["TopMetal1", 1659.16, 100.0], ["TopMetal1", 1734.76, 100.0],
    ["TopMetal1", 1810.36, 100.0], ["TopMetal1", 1885.96, 100.0], ["TopMetal1", 1927.70, 100.0], ["TopMetal1", 7.66, 300.0],
    ["TopMetal1", 71.56, 300.0], ["TopMetal1", 147.16, 300.0], ["TopMetal1", 222.76, 300.0], ["TopMetal1", 298.36, 300.0],
    ["TopMetal1", 373.96, 300.0], ["TopMetal1", 449.56, 300.0], ["TopMetal1", 525.16, 300.0], ["TopMetal1", 600.76, 300.0],
    ["TopMetal1", 676.36, 300.0], ["TopMetal1", 751.96, 300.0], ["TopMetal1", 827.56, 300.0], ["TopMetal1", 903.16, 300.0],
    ["TopMetal1", 978.76, 300.0], ["TopMetal1", 1054.36, 300.0], ["TopMetal1", 1129.96, 300.0], ["TopMetal1", 1205.56, 300.0],
    ["TopMetal1", 1281.16, 300.0], ["TopMetal1", 1356.76, 300.0], ["TopMetal1", 1432.36, 300.0], ["TopMetal1", 1507.96, 300.0],
    ["TopMetal1", 1583.56, 300.0], ["TopMetal1", 1659.16, 300.0], ["TopMetal1", 1734.76, 300.0], ["TopMetal1", 1810.36, 300.0],
    ["TopMetal1", 1885.96, 300.0], ["TopMetal1", 1927.70, 300.0], ["TopMetal1", 7.66, 500.0], ["TopMetal1", 71.56, 500.0],
    ["TopMetal1", 147.16, 500.0], ["TopMetal1", 222.76, 500.0], ["TopMetal1", 298.36, 500.0], ["TopMetal1", 373.96, 500.0],
    ["TopMetal1", 449.56, 500.0], ["TopMetal1", 525.16, 500.0], ["TopMetal1", 600.76, 500.0], ["TopMetal1", 676.36, 500.0],
    ["TopMetal1", 751.96, 500.0], ["TopMetal1", 827.56, 500.0], ["TopMetal1", 903.16, 500.0], ["TopMetal1", 978.76, 500.0],
    ["TopMetal1", 1054.36, 500.0], ["TopMetal1", 1129.96, 500.0], ["TopMetal1", 1205.56, 500.0], ["TopMetal1", 1281.16, 500.0],
    ["TopMetal1", 1356.76, 500.0], ["TopMetal1", 1432.36, 500.0], ["TopMetal1", 1507.96, 500.0], ["TopMetal1", 1583.56, 500.0],
    ["TopMetal1", 1659.16, 500.0], ["TopMetal1", 1734.76, 500.0], ["TopMetal1", 1810.36, 500.0], ["TopMetal1", 1885.96, 500.0],
    ["TopMetal1", 1927.70, 500.0], ["TopMetal1", 7.66, 700.0], ["TopMetal1", 71.56, 700.0], ["TopMetal1", 147.16, 700.0],
    ["TopMetal1", 222.76, 700.0], ["TopMetal1", 298.36, 700.0], ["TopMetal1", 373.96, 700.0], ["TopMetal1", 449.56, 700.0],
    ["TopMetal1", 525.16, 700.0], ["TopMetal1", 600.76, 700.0], ["TopMetal1", 676.36, 700.0], ["TopMetal1", 751.96, 700.0],
    ["TopMetal1", 827.56, 700.0], ["TopMetal1", 903.16, 700.0], ["TopMetal1", 978.76, 700.0], ["TopMetal1", 1054.36, 700.0],
    ["TopMetal1", 1129.96, 700.0], ["TopMetal1", 1205.56, 700.0], ["TopMetal1", 1281.16, 700.0], ["TopMetal1", 1356.76, 700.0],
    ["TopMetal1", 1432.36, 700.0], ["TopMetal1", 1507.96, 700.0], ["TopMetal1", 1583.56, 700.0], ["TopMetal1", 1659.16, 700.0],
    ["TopMetal1", 1734.76, 700.0], ["TopMetal1", 1810.36, 700.0], ["TopMetal1", 1885.96, 700.0], ["TopMetal1", 1927.70, 700.0],
    ["TopMetal1", 7.66, 900.0], ["TopMetal1", 71.56, 900.0], ["TopMetal1", 147.16, 900.0], ["TopMetal1", 222.76, 900.0],
    ["TopMetal1", 298.36, 900.0], ["TopMetal1", 373.96, 900.0], ["TopMetal1", 449.56, 900.0], ["TopMetal1", 525.16, 900.0],
    ["TopMetal1", 600.76, 900.0], ["TopMetal1", 676.36, 900.0], ["TopMetal1", 751.96, 900.0], ["TopMetal1", 827.56, 900.0],
    ["TopMetal1", 903.16, 900.0], ["TopMetal1", 978.76, 900.0], ["TopMetal1", 1054.36, 900.0], ["TopMetal1", 1129.96, 900.0],
    ["TopMetal1", 1205.56, 900.0], ["TopMetal1", 1281.16, 900.0], ["TopMetal1", 1356.76, 900.0], ["TopMetal1", 1432.36, 900.0],
    ["TopMetal1", 1507.96, 900.0], ["TopMetal1", 1583.56, 900.0], ["TopMetal1", 1659.16, 900.0], ["TopMetal1", 1734.76, 900.0],
    ["TopMetal1", 1810.36, 900.0], ["TopMetal1", 1885.96, 900.0], ["TopMetal1", 1927.70, 900.0], ["TopMetal1", 7.66, 1100.0],
    ["TopMetal1", 71.56, 1100.0], ["TopMetal1", 147.16, 1100.0], ["TopMetal1", 222.76, 1100.0], ["TopMetal1", 298.36, 1100.0],
    ["TopMetal1", 373.96, 1100.0], ["TopMetal1", 449.56, 1100.0], ["TopMetal1", 525.16, 1100.0], ["TopMetal1", 600.76, 1100.0],
    ["TopMetal1", 676.36, 1100.0], ["TopMetal1", 751.96, 1100.0], ["TopMetal1", 827.56, 1100.0], ["TopMetal1", 903.16, 1100.0],
    ["TopMetal1", 978.76, 1100.0], ["TopMetal1", 1054.36, 1100.0], ["TopMetal1", 1129.96, 1100.0], ["TopMetal1", 1205.56, 1100.0],
    ["TopMetal1", 1281.16, 1100.0], ["TopMetal1", 1356.76, 1100.0], ["TopMetal1", 1432.36, 1100.0], ["TopMetal1", 1507.96, 1100.0],
    ["TopMetal1", 1583.56, 1100.0], ["TopMetal1", 1659.16, 1100.0], ["TopMetal1", 1734.76, 1100.0], ["TopMetal1", 1810.36, 1100.0],
    ["TopMetal1", 1885.96, 1100.0], ["TopMetal1", 1927.70, 1100.0],
]
sources.VSS = [
    ["TopMetal1", 14.66, 200.0], ["TopMetal1", 33.76, 200.0], ["TopMetal1", 109.36, 200.0], ["TopMetal1", 184.96, 200.0],
    ["TopMetal1", 260.56, 200.0], ["TopMetal1", 336.16, 200.0], ["TopMetal1", 411.76, 200.0], ["TopMetal1", 487.36, 200.0],
    ["TopMetal1", 562.96, 200.0], ["TopMetal1", 638.56, 200.0], ["TopMetal1", 714.16, 200.0], ["TopMetal1", 789.76, 200.0],
    ["TopMetal1", 865.36, 200.0], ["TopMetal1", 940.96, 200.0], ["TopMetal1", 1016.56, 200.0], ["TopMetal1", 1092.16, 200.0],
    ["TopMetal1", 1167.76, 200.0], ["TopMetal1", 1243.36, 200.0], ["TopMetal1", 1318.96, 200.0], ["TopMetal1", 1394.56, 200.0],
    ["TopMetal1", 1470.16, 200.0], ["TopMetal1", 1545.76, 200.0], ["TopMetal1", 1621.36, 200.0], ["TopMetal1", 1696.96, 200.0],
    ["TopMetal1", 1772.56, 200.0], ["TopMetal1", 1848.16, 200.0], ["TopMetal1", 1920.70, 200.0], ["TopMetal1", 14.66, 400.0],
    ["TopMetal1", 33.76, 400.0], ["TopMetal1", 109.36, 400.0], ["TopMetal1", 184.96, 400.0], ["TopMetal1", 260.56, 400.0],
    ["TopMetal1", 336.16, 400.0], ["TopMetal1", 411.76, 400.0], ["TopMetal1", 487.36, 400.0], ["TopMetal1", 562.96, 400.0],
    ["TopMetal1", 638.56, 400.0], ["TopMetal1", 714.16, 400.0], ["TopMetal1", 789.76, 400.0], ["TopMetal1", 865.36, 400.0],
    ["TopMetal1", 940.96, 400.0], ["TopMetal1", 1016.56, 400.0], ["TopMetal1", 1092.16, 400.0], ["TopMetal1", 1167.76, 400.0],
    ["TopMetal1", 1243.36, 400.0], ["TopMetal1", 1318.96, 400.0], ["TopMetal1", 1394.56, 400.0], ["TopMetal1", 1470.16, 400.0],
    ["TopMetal1", 1545.76, 400.0], ["TopMetal1", 1621.36, 400.0], ["TopMetal1", 1696.96, 400.0], ["TopMetal1", 1772.56, 400.0],
    ["TopMetal1", 1848.16, 400.0], ["TopMetal1", 1920.70, 400.0], ["TopMetal1", 14.66, 600.0], ["TopMetal1", 33.76, 600.0],
    ["TopMetal1", 109.36, 600.0], ["TopMetal1", 184.96, 600.0], ["TopMetal1", 260.56, 600.0], ["TopMetal1", 336.16, 600.0],
    ["TopMetal1", 411.76, 600.0], ["TopMetal1", 487.36, 600.0], ["TopMetal1", 562.96, 600.0], ["TopMetal1", 638.56, 600.0],
    ["TopMetal1", 714.16, 600.0], ["TopMetal1", 789.76, 600.0], ["TopMetal1", 865.36, 600.0], ["TopMetal1", 940.96, 600.0],
    ["TopMetal1", 1016.56, 600.0], ["TopMetal1", 1092.16, 600.0], ["TopMetal1", 1167.76, 600.0], ["TopMetal1", 1243.36, 600.0],
    ["TopMetal1", 1318.96, 600.0], ["TopMetal1", 1394.56, 600.0], ["TopMetal1", 1470.16, 600.0], ["TopMetal1", 1545.76, 600.0],
    ["TopMetal1", 1621.36, 600.0], ["TopMetal1", 1696.96, 600.0], ["TopMetal1", 1772.56, 600.0], ["TopMetal1", 1848.16, 600.0],
    ["TopMetal1", 1920.70, 600.0], ["TopMetal1", 14.66, 800.0], ["TopMetal1", 33.76, 800.0], ["TopMetal1", 109.36, 800.0],
    ["TopMetal1", 184.96, 800.0], ["TopMetal1", 260.56, 800.0], ["TopMetal1", 336.16, 800.0], ["TopMetal1", 411.76, 800.0],
    ["TopMetal1", 487.36, 800.0], ["TopMetal1", 562.96, 800.0], ["TopMetal1", 638.56, 800.0], ["TopMetal1", 714.16, 800.0],
    ["TopMetal1", 789.76, 800.0], ["TopMetal1", 865.36, 800.0], ["TopMetal1", 940.96, 800.0], ["TopMetal1", 1016.56, 800.0],
    ["TopMetal1", 1092.16, 800.0], ["TopMetal1", 1167.76, 800.0], ["TopMetal1", 1243.36, 800.0], ["TopMetal1", 1318.96, 800.0],
    ["TopMetal1", 1394.56, 800.0], ["TopMetal1", 1470.16, 800.0], ["TopMetal1", 1545.76, 800.0], ["TopMetal1", 1621.36, 800.0],
    ["TopMetal1", 1696.96, 800.0], ["TopMetal1", 1772.56, 800.0], ["TopMetal1", 1848.16, 800.0], ["TopMetal1", 1920.70, 800.0],
    ["TopMetal1", 14.66, 1000.0], ["TopMetal1", 33.76, 1000.0], ["TopMetal1", 109.36, 1000.0], ["TopMetal1", 184.96, 1000.0],
    ["TopMetal1", 260.56, 1000.0], ["TopMetal1", 336.16, 1000.0], ["TopMetal1", 411.76, 1000.0], ["TopMetal1", 487.36, 1000.0],
    ["TopMetal1", 562.96, 1000.0], ["TopMetal1", 638.56, 1000.0], ["TopMetal1", 714.16, 1000.0], ["TopMetal1", 789.76, 1000.0],
    ["TopMetal1", 865.36, 1000.0], ["TopMetal1", 940.96, 1000.0], ["TopMetal1", 1016.56, 1000.0], ["TopMetal1", 1092.16, 1000.0],
    ["TopMetal1", 1167.76, 1000.0], ["TopMetal1", 1243.36, 1000.0], ["TopMetal1", 1318.96, 1000.0], ["TopMetal1", 1394.56, 1000.0],
    ["TopMetal1", 1470.16, 1000.0], ["TopMetal1", 1545.76, 1000.0], ["TopMetal1", 1621.36, 1000.0], ["TopMetal1", 1696.96, 1000.0],
    ["TopMetal1", 1772.56, 1000.0], ["TopMetal1", 1848.16, 1000.0], ["TopMetal1", 1920.70, 1000.0], ["TopMetal1", 14.66, 1200.0],
    ["TopMetal1", 33.76, 1200.0], ["TopMetal1", 109.36, 1200.0], ["TopMetal1", 184.96, 1200.0], ["TopMetal1", 260.56, 1200.0],
    ["TopMetal1", 336.16, 1200.0], ["TopMetal1", 411.76, 1200.0], ["TopMetal1", 487.36, 1200.0], ["TopMetal1", 562.96, 1200.0],
    ["TopMetal1", 638.56, 1200.0], ["TopMetal1", 714.16, 1200.0], ["TopMetal1", 789.76, 1200.0], ["TopMetal1", 865.36, 1200.0],
    ["TopMetal1", 940.96, 1200.0], ["TopMetal1", 1016.56, 1200.0], ["TopMetal1", 1092.16, 1200.0], ["TopMetal1", 1167.76, 1200.0],
    ["TopMetal1", 1243.36, 1200.0], ["TopMetal1", 1318.96, 1200.0], ["TopMetal1", 1394.56, 1200.0], ["TopMetal1", 1470.16, 1200.0],
    ["TopMetal1", 1545.76, 1200.0], ["TopMetal1", 1621.36, 1200.0], ["TopMetal1", 1696.96, 1200.0], ["TopMetal1", 1772.56, 1200.0],
    ["TopMetal1", 1848.16, 1200.0], ["TopMetal1", 1920.70, 1200.0],
]
