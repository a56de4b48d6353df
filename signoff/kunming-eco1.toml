include = ["signoff/kunming.limits.toml", "signoff/kunming.common.toml"]
name = "kunming-eco1"
design = "build/eco1/design.json"

# the patched sources' netlist, and the release's routed chip with the patch
[files]
synth = "build/eco1/synth/kunming.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

[[rebuilt]]
committed = "doc/bus_plan_eco1.rst"
built = "build/eco1/busplan/bus_plan.rst"

# The patch stage starts from the release's routed chip and adds the changed registers' cones, so
# the netlist differs by design. The dead gates of the old cones are removed, and the new cells go
# into free sites with every unchanged cell locked.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopMetal1", "TopMetal2"]
# The dead gates of the patch: the fault monitor's old counter logic, which drives nothing once the
# counters take their new cones, and one buffer that the release's timing repair put on that logic.
# The list is the stage's report of removed cells (patch_cells.rpt).
except = [
  "u_monitor._1335_", "u_monitor._1336_", "u_monitor._1337_", "u_monitor._1338_",
  "u_monitor._1339_", "u_monitor._1340_", "u_monitor._1341_", "u_monitor._1342_",
  "u_monitor._1343_", "u_monitor._1345_", "u_monitor._1346_", "u_monitor._1347_",
  "u_monitor._1348_", "u_monitor._1350_", "u_monitor._1351_", "u_monitor._1352_",
  "u_monitor._1353_", "u_monitor._1354_", "u_monitor._1355_", "u_monitor._1356_",
  "u_monitor._1357_", "u_monitor._1358_", "u_monitor._1359_", "u_monitor._1360_",
  "u_monitor._1361_", "u_monitor._1362_", "u_monitor._1363_", "u_monitor._1364_",
  "u_monitor._1365_", "u_monitor._1366_", "u_monitor._1367_", "u_monitor._1368_",
  "u_monitor._1369_", "u_monitor._1370_", "u_monitor._1371_", "u_monitor._1372_",
  "u_monitor._1373_", "u_monitor._1374_", "u_monitor._1375_", "u_monitor._1376_",
  "u_monitor._1377_", "u_monitor._1378_", "u_monitor._1379_", "u_monitor._1380_",
  "u_monitor._1381_", "u_monitor._1382_", "u_monitor._1383_", "u_monitor._1384_",
  "u_monitor._1385_", "u_monitor._1386_", "u_monitor._1387_", "u_monitor._1388_",
  "u_monitor._1389_", "u_monitor._1390_", "u_monitor._1391_", "u_monitor._1392_",
  "u_monitor._1393_", "u_monitor._1394_", "u_monitor._1395_", "u_monitor._1396_",
  "u_monitor._1397_", "u_monitor._1398_", "u_monitor._1399_", "u_monitor._1400_",
  "u_monitor._1401_", "u_monitor._1402_", "u_monitor._1403_", "u_monitor._1404_",
  "u_monitor._1405_", "u_monitor._1406_", "u_monitor._1407_", "u_monitor._1408_",
  "u_monitor._1409_", "u_monitor._1410_", "u_monitor._1411_", "u_monitor._1412_",
  "u_monitor._1413_", "u_monitor._1414_", "u_monitor._1415_", "u_monitor._1416_",
  "u_monitor._1417_", "u_monitor._1418_", "u_monitor._1419_", "u_monitor._1420_",
  "u_monitor._1421_", "u_monitor._1422_", "u_monitor._1423_", "u_monitor._1424_",
  "u_monitor._1425_", "u_monitor._1426_", "u_monitor._1427_", "u_monitor._1428_",
  "u_monitor._1429_", "u_monitor._1430_", "u_monitor._1431_", "u_monitor._1432_",
  "u_monitor._1433_", "u_monitor._1434_", "u_monitor._1435_", "u_monitor._1436_",
  "u_monitor._1437_", "u_monitor._1438_", "u_monitor._1439_", "u_monitor._1440_",
  "u_monitor._1441_", "u_monitor._1442_", "u_monitor._1443_", "u_monitor._1444_",
  "u_monitor._1445_", "u_monitor._1446_", "u_monitor._1447_", "u_monitor._1448_",
  "u_monitor._1449_", "u_monitor._1450_", "u_monitor._1451_", "u_monitor._1452_",
  "u_monitor._2423_", "u_monitor._2424_", "u_monitor._2425_", "u_monitor._2426_",
  "u_monitor._2427_", "u_monitor._2428_", "u_monitor._2429_", "u_monitor._2430_",
  "u_monitor._2431_", "rebuffer18155"
]
reason = "engineering change 1 is a functional patch of release 1.1's routed chip: only the cones of the changed registers are replaced, and nothing else may move"

# The stage's own targets, from the count of the patch before the stage ran: 213 cells in the cones
# of the 51 changed register pins, and 127 gates of the release netlist that drive nothing once they
# are cut off.
# Added cells: the cones, with a fifth more for the buffers of timing repair and antenna diodes.
[[goal]]
figure = "cells_added"
max = 260

# Removed cells: the dead gates, with a fifth more for the buffers that the release's repair put on
# the old cones.
[[goal]]
figure = "cells_removed"
max = 155

# Moved cells: every unchanged cell is locked, so only a cell resized in place can be shifted.
[[goal]]
figure = "cells_moved"
max = 10

# Rerouted nets: the nets that the cones drive (213), the 65 nets that they read and the nets of
# the 127 dead gates, which go with them, with a fifth more for repair. First set at 400, a count
# that left out the dead gates' nets.
[[goal]]
figure = "nets_rerouted"
max = 490
