run,date,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells,utilization (%),notes
r16a,2026-12-24,e3860f0 with uncommitted RTL,3_place,-234.1,-44225,-10.5,not routed,not routed,7154 cells + 7820 macros,46436,41.8,"REGIONS 16; middle column 210 um (logic share by register names only); no setup repair after placement; all four modes read, func shown, shift +4408"
r16b,2026-12-24,e3860f0 with uncommitted RTL,3_place,-105.9,-5180,-10.4,not routed,not routed,7254 cells + 7820 macros,47241,42.0,"REGIONS 16; columns at even density, middle 173 um; setup repair after placement; func = mbist = capture, shift +4368; all failures in u_walk; SLVT 9.3%"
