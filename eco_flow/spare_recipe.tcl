set spare_prefix spare_

# RECIPE OF ONE CLUSTER
# kind, master, count. A fix cannot change a spare's flavour, since the
# implant is a base layer, so each kind gets the one a late fix is most
# likely to need:
# - the strong inverter and buffer are SLVT, for a fix on a path with a few
#   picoseconds of slack (the select path into read_word keeps 5.9 ps);
# - the weak buffer is RVT, since a hold fix wants delay, and RVT is what
#   the release's delay cells and most of its buffers are;
# - gates and flops are LVT: about a sixth of SLVT's leakage, and faster
#   than the RVT cells around them, so a gate added to a timed path costs
#   less than one of the path's own.
# XOR2x2 and XNOR2x2 have their pins on M1 (the x1 sizes have them on M2).
# Every flop has obstructions on M2: the plain flop keeps its pins on M1,
# and the scan flop (SE on M2) lets a fix stitch a new register into a
# chain by metal alone.
set recipe {
  inv2  INVx2_ASAP7_75t_L    2
  inv4  INVx4_ASAP7_75t_SL   1
  buf2  BUFx2_ASAP7_75t_R    1
  buf4  BUFx4_ASAP7_75t_SL   1
  nand2 NAND2x1_ASAP7_75t_L  2
  nor2  NOR2x1_ASAP7_75t_L   2
  aoi21 AOI21x1_ASAP7_75t_L  1
  oai21 OAI21x1_ASAP7_75t_L  1
  aoi22 AOI22x1_ASAP7_75t_L  1
  oai22 OAI22x1_ASAP7_75t_L  1
  xor2  XOR2x2_ASAP7_75t_L   1
  xnor2 XNOR2x2_ASAP7_75t_L  1
  sdff  SDFHx2_ASAP7_75t_L   1
  dff   DFFHQNx1_ASAP7_75t_L 1
}
set tie_master_name TIELOx1_ASAP7_75t_R
set ties_per_cluster 2

# Largest distance from a standard cell to the centre of its nearest
# cluster. A fix that takes a spare from this far adds a branch of up to
# 20 um on M2 or M3, about 3.5 fF at 0.17 fF/um, the load of a few gate
# inputs.
set spare_bound 20.0
