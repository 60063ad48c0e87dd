# Global routing hook of the top: repair slew and capacitance on the global routes, but neither
# setup nor hold. In run top-3 the incremental route after the repairs stopped with GRT-0232
# (congestion too high; the stage now lets it through congestion), and in run top-4, after the
# 10,214 hold buffers of the clock tree stage, hold repair on the global routes was still in its
# first iteration after 25 minutes. From run top-4 to top-16 the top repaired nothing here, and
# top-16 signed off with 640 slew misses at SS. On top-16's tree-stage database (top-17 record)
# the slew and capacitance repair took 343 slew misses on the global routes away with 310
# buffers in 8 minutes, but the setup repair after it stopped the stage with GRT-0183 (heap
# underflow in the incremental route's 3D maze routing) in its first pass.
set grt_repair 1
set grt_repair_setup 0
set grt_repair_hold 0
# Route the most critical tenth of the nets first and keep long nets on the less resistive
# layers, as in the slice's hook. On top-9's tree-stage database the global route's worst setup
# slack went from -319.8 ps to -44.6 ps (143 endpoints missing, TNS -1.66 ns), and its wire
# from 1,811,117 to 1,773,963 um (global route study in the top-10 record).
lappend grt_args -critical_nets_percentage 10 -resistance_aware
