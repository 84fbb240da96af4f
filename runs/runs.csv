run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,core area um2,note
place-1,2026-12-25,6a358c5,3_4 placement repair,-4.269,-926.375,-0.030,,,,first netlist with the outer decoder at 73k cells; reset net and outer ring paths unbuffered
place-2,2026-12-25,6a358c5,3_5 legal placement,+0.820,0.000,+0.030,,,8479744,read registers moved beside their macros; repair before legal placement; ideal clocks
ci-1,2026-12-25,c433d97,3_5 legal placement,+0.989,0.000,-0.486,,,8471847,clean checkout through .ci/run in 11 min 54 s; bench with mutants 472 s; hold with ideal clocks before any hold repair
synth-1,2026-12-25,before c2329a5,synthesis,-2.48,,,,,,first full synthesis: 119794 cells 13855 registers; outer decoder with two key-equation rings
lanes-16,2026-12-25,c433d97,synthesis,+0.05,,,,,,OUTER_LANES 16 for the count only: 123134 cells 20579 registers
