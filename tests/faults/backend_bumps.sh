#!/bin/bash
# Feed point check on a grid whose VSS straps stop below M9

set -u
work=build/backend/faults/bumps
mkdir -p $work

# Write a DEF whose VSS straps end on M8
cat > $work/grid.def <<'DEF'
VERSION 5.8 ;
DESIGN shimmy_csi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 10000 2000 ) ( 10000 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 31600 2000 ) ( 31600 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 53200 2000 ) ( 53200 98000 )
      NEW M9 1600 + SHAPE STRIPE ( 74800 2000 ) ( 74800 98000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 2000 20000 ) ( 98000 20000 )
      NEW M8 1600 + SHAPE STRIPE ( 2000 41600 ) ( 98000 41600 ) ;
END SPECIALNETS
END DESIGN
DEF

# Place the feed points
exec python3 flow/checks/bumps.py $work/grid.def $work/power.toml
