# Spare masters assumed until the routed database holds spare_* cells
INVx1_ASAP7_75t_L
INVx2_ASAP7_75t_L
BUFx2_ASAP7_75t_L
NAND2x1_ASAP7_75t_L
NOR2x1_ASAP7_75t_L
AND2x2_ASAP7_75t_L
OR2x2_ASAP7_75t_L
AOI21x1_ASAP7_75t_L
OAI21x1_ASAP7_75t_L
AOI22x1_ASAP7_75t_L
OAI22x1_ASAP7_75t_L
XOR2x1_ASAP7_75t_L
XNOR2x1_ASAP7_75t_L
TIEHIx1_ASAP7_75t_L
TIELOx1_ASAP7_75t_L
