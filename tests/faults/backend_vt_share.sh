#!/bin/bash
# SLVT share check on a netlist with too many SLVT cells

set -u
work=build/backend/faults/vt_share
mkdir -p $work

# Write a netlist with three SLVT cells of five
cat > $work/netlist.v <<'NETLIST'
module shimmy_csi (a, y);
 input a;
 output y;
 wire n1, n2, n3, n4;
 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
 BUFx2_ASAP7_75t_R u5 (.A(n4), .Y(y));
 TAPCELL_ASAP7_75t_L tap_1 ();
endmodule
NETLIST

# Check it against the 35% limit
exec python3 flow/checks/vt_share.py --limit 35 $work/netlist.v
