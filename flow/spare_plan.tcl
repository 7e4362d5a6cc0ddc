# ----------------------------------------------------------------------------
# spare_plan.tcl
# Spare-cell clusters of the layout hooks and the check
# ----------------------------------------------------------------------------

# Cells of one cluster: instance kind, master and count. Every input is tied
# low and every output left open. Gates are LVT like most of synthesis's
# logic, buffers for hold fixes RVT, flops RVT like every flop of the block.
set spare_mix {
    inv    INVx1_ASAP7_75t_L    5
    inv    INVx2_ASAP7_75t_L    1
    nand2  NAND2x1_ASAP7_75t_L  3
    nor2   NOR2x1_ASAP7_75t_L   3
    aoi21  AOI21x1_ASAP7_75t_L  2
    oai21  OAI21x1_ASAP7_75t_L  2
    aoi22  AOI22x1_ASAP7_75t_L  2
    oai22  OAI22x1_ASAP7_75t_L  2
    xor2   XOR2x1_ASAP7_75t_L   2
    xnor2  XNOR2x1_ASAP7_75t_L  1
    and2   AND2x2_ASAP7_75t_L   2
    or2    OR2x2_ASAP7_75t_L    2
    ao21   AO21x1_ASAP7_75t_L   1
    oa21   OA21x2_ASAP7_75t_L   1
    buf    BUFx2_ASAP7_75t_R    3
    buf    BUFx4_ASAP7_75t_L    1
    flop   SDFHx1_ASAP7_75t_R   3
    tiehi  TIEHIx1_ASAP7_75t_R  1
}

# Tie-low cell of each cluster row, which drives the inputs of that row
set spare_tie_low TIELOx1_ASAP7_75t_R

# Rows of a cluster, and the free sites between two of its cells
set spare_rows 4
set spare_gap  1

# Cluster centres in the die, in um. Each lies at least 3.5 um from a macro
# and the keep-out, and every point of the free core is within 26 um of one.
set spare_clusters {
     12 109     14  62     21 146     32  20
     49  66     52 106     59  25     63 141
     74  53     89  75     90  13     98 107
    101 149    113  48    137  75    139  20
    140 100    145 145    149  61    176  27
    179  90    185 147    186  45    187 102
}

# Targets of the check
set spare_share_min 1.0
set spare_reach     30.0
