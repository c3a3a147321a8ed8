# release 1.4: release 1.3 built again with spare modules in its base layers, so that a later fix
# of a few gates and flops can be made in metal and vias alone. Every setting of release 1.3
# holds; the spare stage's own follow.
include flow/lp.mk
VARIANT_SETTINGS = flow/lp.mk

# a module's cells, in their order along the row: role, cell, pins tied low and pins tied high
# (comma-separated, - for none). The gate's clock pin joins a root gate's clock and its output
# clocks the two flops; every other output stays open. 7.83 um wide, 2.1 um2.
export SPARE_MIX = \
  icg ICGx1 ENA,SE - \
  dff0 SDFHx1 D,SE,SI - \
  dff1 SDFHx1 D,SE,SI - \
  nand0 NAND2x1 - A,B \
  nand1 NAND2x1 - A,B \
  tielo TIELOx1 - - \
  tiehi TIEHIx1 - - \
  nor0 NOR2x1 A,B - \
  nor1 NOR2x1 A,B - \
  inv0 INVx2 A - \
  inv1 INVx2 - A \
  aoi AOI22x1 A1,A2,B1,B2 - \
  oai OAI22x1 - A1,A2,B1,B2 \
  xor XOR2x1 A,B - \
  buf BUFx4 A -
# the spare cells are LVT, so the SLVT share stays as it is
export SPARE_VT = L
# a uniform grid of at most this pitch (um) over the core; every row site lies within the reach
# (um, x plus y) of a module's centre
export SPARE_PITCH = 20
export SPARE_REACH = 20
# density weighting: boxes (x0 y0 x1 y1 pitch, um) that get a grid of their own over the uniform
# one; it only adds modules
export SPARE_WEIGHT_BOXES =
# the spare check counts the modules within this distance (um, x plus y) of each cell: a fix of
# up to four flops and 24 gates within it needs three modules
export SPARE_CAPACITY_DISTANCE = 30
# the gates leave the tree while it is built and join the nearest leaf of their root gate's
# branch after it, so that the builder balances no spare sink: at the power check 15.961 mW
# against 16.074 mW with the gates on the tree (runs 35 and 36)
export SPARE_CLOCK_AFTER_TREE = 1
