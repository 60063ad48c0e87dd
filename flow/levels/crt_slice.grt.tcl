# Global routing hook of the slice: route the most critical tenth of the nets first and keep
# long nets on the less resistive layers, in the first route and in the incremental route
# after repair. Without them the incremental route sent critical nets of the full upper band
# round under the data register files (283 um of wire between cells 64 um apart), and lost
# the repaired slack again: -231.2 ps after it, where the repairs had reached +0.2 ps; with
# them -24.4 ps (study of the global route stage in the slice-10 record).
lappend grt_args -critical_nets_percentage 10 -resistance_aware
lappend grt_incremental_args -critical_nets_percentage 10 -resistance_aware
