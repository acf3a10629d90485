run,level,stage,wns_ps,tns_ns,hold_wns_ps,overflow,drc,area_um2,commit_or_change
2026-12-first-placement,slice,place,-329,-959,-10,,,15493,b53cdee
2026-12-first-placement,top,place,-846,-399,-1.5,,,,b53cdee
2026-12-slice-timing-1,slice,place,-44.7,-0.127,-10.5,,,15582,before ccebe07 (part of its change)
2026-12-slice-timing-2,slice,place,35.5,0.000,-10.3,0.099,,15635,ccebe07
2026-12-top-timing-1,top,place,-791.0,-260.87,-5.51,0.0998,,185509,ccebe07 (top RTL of b53cdee)
2026-12-top-timing-2,top,place,-2105.8,-715.89,-4.36,0.0997,,186006,3c9c0eb
2026-12-top-timing-3,top,place,-3482.8,-2656.52,-6.92,0.0821,,188902,3c9c0eb with trial regions (not kept)
2026-12-top-timing-4,top,place,-1666.1,-560.12,-8.54,0.0984,,187049,3c9c0eb with trial regions (not kept)
2026-12-top-place-1,top,place,-1229.7,-238.11,-6.30,,,187593,3c9c0eb synthesized flat (baseline)
2026-12-top-place-1,top,place,-1997.6,-1723.90,-6.88,,,189331,units kept as modules in fenced regions (not kept)
2026-12-top-place-2,top,place,-427.3,-8.51,-7.76,,,187556,seeded unit areas and pipelines with timing repair at placement
2026-12-top-place-3,top,place,-206.6,-6.84,-6.71,,,187488,96e01a0 with the write data pins by half
2026-12-power-1,slice,place,35.5,0.000,-10.3,0.099,,15635,20f7112 with pending flow and top RTL changes
2026-12-top-place-4,top,place,-27.1,-0.275,-9.86,0.0999,,187482,job registers following the APB registers while idle and write port logic seeded east (not kept)
2026-12-top-place-4,top,place,-130.8,-4.843,-8.89,0.0989,,187484,6497718 (write port source copies and job registers loaded by the start pulse)
2026-12-top-place-clean,top,place,-216.5,-1.721,-9.77,,,,c624c5b
2026-12-top-place-clean,top,place,-104.9,-2.220,-9.78,,,,c624c5b with the job-register bound of two core cycles
2026-12-slice-route-1,slice,route,12.66,0.000,6.23,0,,16248,75afd0b with the route stages and the committed floorplan (detailed route stopped at DRT-0073)
2026-12-slice-route-2,slice,final,13.48,0.000,8.66,0,0,16536,75afd0b with the route stages and the floorplan changes of run 1 in a copy
2026-12-slice-route-3,slice,final,17.80,0.000,8.16,0,0,16570,db7c0b3 (its floorplan changes committed there)
2026-12-slice-route-3,slice,signoff,19.8,0.000,7.5,,,16570,db7c0b3 (its floorplan changes committed there)
2026-12-top-place-5,top,place,-108.5,-2.509,-6.92,,,,mapper output stage and registered job load only (not kept)
2026-12-top-place-5,top,place,-25.0,-0.071,-8.93,,,,address stage in the rotator's cycle and ready select before the window bounds and hold stage (not kept)
2026-12-top-place-5,top,place,10.6,0.000,-9.16,0.0986,,187978,3561463 with mapper stages and prefix adders and job register copies and a top-level hold stage
2026-12-top-route-1,top,cts,-206.4,,-59.7,,,,22aadcf flow with the first top tree (APB registers on their own branch; not kept)
2026-12-top-route-1,top,cts,-62.8,,-51.7,,,,test_mode high at the tree and scan crossings bounded (not kept alone)
2026-12-top-route-1,top,cts,-142.6,,-20.0,,,,chain ends on clk and a clock gate a 64-bit word (not kept alone)
2026-12-top-route-1,top,cts,-135.2,,0.9,,,,write-port bytes grouped by word (not kept alone)
2026-12-top-route-1,top,cts,-91.2,,3.0,,,,trunk buffers up to 100 um apart (not kept alone)
2026-12-top-route-1,top,cts,-39.5,-0.830,5.5,,,,bee7cb7 (entries written on every push)
2026-12-top-route-1,top,groute,,,,408756,,,bee7cb7 (global route overflow on M2 M4 M6; GRT-0116)
2026-12-top-route-1,top,groute,,,,454122,,,top placement density 0.4 (not kept)
2026-12-top-route-2,top,cts,-54.9,-4.757,6.6,,,,855d8ab (slice scan outputs on their ports)
2026-12-top-route-2,top,groute,-1322.9,-726.872,-384.5,16783,,,855d8ab with the overflow allowed and no setup gate
2026-12-top-route-2,top,route,,,,,756227,,855d8ab dirty detailed route of 8 rounds (extraction refused the layout)
2026-12-top-route-2,top,groute,,,,327507,,,920fe17 write port seeded in byte columns (tracks over capacity)
2026-12-top-route-2,top,place,13.53,0.000,-7.73,,,,9172a16 func at the slow corner with ideal clocks (shift +4792.07; hold repaired at the tree)
2026-12-slice-signoff-1,slice,signoff,19.8,0.000,7.5,,0,16570,920fe17 flow and 855d8ab RTL (whole run: all pass but clocks on a stale pending row and gatesim open)
2026-12-top-route-2,top,groute,,,,326655,,,lane pins spread over the slice edges in byte order (not kept; west end unchanged)
2026-12-slice-signoff-1,slice,signoff,19.8,0.000,7.5,,0,16570,800bca4 second whole run: SIGNOFF PASS
2026-12-top-route-3,top,groute,,,,113697,,,ingress by unit and bit and distributor in a 12 um gap (not kept alone)
2026-12-top-route-3,top,groute,-31.9,,,66904,,,7293881 (kept floorplan; tree setup in wns)
2026-12-top-route-3,top,route,-204.0,-159.912,-142.5,66904,337371,,7293881 (global route repaired; detailed route stopped after one round; extraction refused)
2026-12-top-route-3,top,groute,-4.6,,,38115,,,7293881 with the stall in two stages (tree setup in wns)
2026-12-top-route-3,top,groute,1.4,,,20228,,,7293881 with the stall in two stages and a write buffer of 5 beats (tree setup in wns)
2026-12-top-route-3,top,groute,-0.4,,,33055,,,0d7e929 RTL with the 76e773f flow (tree setup in wns)
2026-12-top-route-4,top,groute,-58.3,,,57286,,,row halos 1 um and delay cells for hold (not kept; lane stages doubled back over slice 2; tree setup in wns)
2026-12-top-route-4,top,groute,1.3,,,19030,,,f071c99 rows out of the narrow gaps and lane stages over their first reader (tree setup in wns)
2026-12-top-route-4,top,route,-371.5,-73.624,-0.5,10346,241886,,f071c99 (global route repaired; detailed route stopped after two rounds)
2026-12-top-route-4,top,groute,0.9,,,11517,,,f071c99 with the mapper's control seeded in the wide gap (tree setup in wns)
2026-12-top-route-4,top,groute,0.4,,,6758,,,492778e rotators in the west strip (tree setup in wns)
2026-12-top-route-4,top,route,-61.0,-0.349,-80.0,5300,200958,,492778e (global route repaired; hold -66.7 slow; detailed route stopped after two rounds)
2026-12-top-route-4,top,route,,,,7896,265087,,4d9cfdd slice lane pins spread on M5 (reverted in f1073dd)
2026-12-top-route-4,top,route,-109.8,-11.517,-9.3,1907,103667,,95bf903 (detailed route bounded to 8 rounds)
2026-12-top-route-4,top,route,-109.8,-11.517,-9.3,1907,95419,,95bf903 with 64 rounds allowed (rested after 11)
2026-12-top-route-4,top,route,-768.2,-360.855,-26.5,10380,254205,,95bf903 with the east strip's chain band kept from placement (not kept)
2026-12-top-signoff-1,top,final,-56.86,-2.559,-110.00,1907,95419,,95c9ad1 (flow's final timing of the route of 95bf903; hold is shift slow; parasitics by the open extractor)
2026-12-top-signoff-1,slice,signoff,+19.8,0,+7.5,0,0,29769,636b2df whole sign-off run (PASS)
2026-12-top-signoff-1,top,signoff,-59.5,-3.461,-117.9,,14857,213116,c5a9683 whole sign-off run 3 (OPEN; hold is shift SS; drc counts judged markers)
2026-12-lanes-through-slices,slice,final,+25.80,0,+6.64,0,0,,2bd3011 (pins in two bands; flow's final timing; hold is fast)
2026-12-lanes-through-slices,slice,final,+26.91,0,+6.24,0,0,30799,2061057 (pins over the full height; flow's final timing; hold is fast)
2026-12-lanes-through-slices,top,global route,-200.9,,-67.9,11709,,,029607f (slice of 2061057; overflow in gcells before the route stage's repair; hold is fast)
2026-12-lanes-through-slices,slice,signoff,+26.5,0,+5.6,0,0,30799,5e506c0 whole sign-off run (PASS; hold is func FF)
2026-12-top-west-rows,slice,final,+27.99,0,+6.14,0,0,30799,43358c7 (control pins four tracks apart at the south end; flow's final timing; hold is fast)
2026-12-top-west-rows,top,detail route,-152.7,-0.681,+6.63,97,11284,,43358c7 (slice of 43358c7; setup and overflow after the route stage's repair; drc counts router violations; hold is fast)
2026-12-top-west-rows,slice,signoff,+29.2,0,+7.0,0,0,30799,43358c7 whole sign-off run (PASS; hold is func FF)
2026-12-top-loop-mirror,top,detail route,+9.45,0,+6.16,4,193,,bc4ab5f trial t13 (two-row mirror; router violations in the north channel's west end)
2026-12-top-loop-mirror,top,detail route,+4.99,0,+6.09,0,0,,bb0ce00 trial t16 (APB registers west; density 0.8; pins on M4)
2026-12-top-loop-mirror,slice,signoff,+29.2,0,+7.0,0,0,30799,4de02f3 whole sign-off run (PASS; hold is func FF)
2026-12-top-loop-mirror,top,signoff,+8.1,0,+2.9,0,0,218372,99f406c whole sign-off run (FAIL on levels; rtl open under its tool: row; hold is shift FF)
2026-12-top-loop-mirror,slice,signoff,+29.2,0,+7.0,0,0,30799,99f406c whole sign-off run in the top's build folder (PASS; hold is func FF)
2026-12-release-1,slice,signoff,+29.2,0,+7.0,0,0,30799,c92f748 release run (PASS; hold is func FF)
2026-12-release-1,top,signoff,+5.6,0,+2.9,0,0,218372,c92f748 release run (FAIL on record only: power_mw counts the slices; hold is shift FF)
2026-12-release-1,top,signoff,+5.6,0,+2.9,0,0,218372,9669ddc top whole run repeated in the release build (PASS; hold is shift FF)
2026-12-status-crossing,top,final,0.39,0.000,9.70,0,0,,070c2b1 flow with the RTL of bd9a509 (ECO pass after the shift passes)
2026-12-status-crossing,top,signoff,-8.82,,,,,,070c2b1 flow with the RTL of bd9a509 (slack only; 3 ends at the lz0 inputs)
2026-12-status-crossing,top,final,5.17,0.000,9.97,0,0,,a21b5a6 with the RTL of bd9a509 (surplus hold buffers off; ECO setup margin 10 ps)
2026-12-status-crossing,top,signoff,5.79,,6.71,,,,a21b5a6 with the RTL of bd9a509 (slack only)
2026-12-status-crossing,top,groute,,,,19,2870,,44e96b2 (north channel west end; not kept)
2026-12-status-crossing,top,groute,-4.93,,-0.57,5,265,,44e96b2 with west-end regions at density 0.55 and input hold left to the ECO (not kept)
2026-12-status-crossing,top,groute,-2.35,,-14.45,85,19840,,44e96b2 with the north front region at density 0.45 (not kept)
2026-12-status-crossing,top,final,15.78,0.000,10.58,0,0,,02e4279 (lane 1 mapper padded 2 sites; input hold left to the ECO)
2026-12-status-crossing,slice,signoff,+29.2,0,+7.0,0,0,30799,f169357 whole sign-off run with --record (PASS, 28 checks; hold is func FF)
2026-12-status-crossing,top,signoff,+30.0,0,+7.5,0,0,218372,02e4279 whole sign-off run with --record (FAIL on levels only: started before the slice's run ended; --only levels passes after it; hold is shift FF)
2026-12-status-crossing,top,signoff,+30.0,0,+7.5,0,0,218372,02e4279 whole sign-off run repeated after the slice's with --record (PASS, 29 checks; hold is shift FF)
2026-12-release-2,slice,signoff,+29.2,0,+7.0,0,0,30799,788290a make -j2 -k signoff in a clean clone (PASS, 29 checks, record compared; hold is func FF)
2026-12-release-2,top,final,+20.24,0,+10.29,0,0,,788290a flow final stage; no row on the die's lower edge (hold is func and shift FF)
2026-12-release-2,top,signoff,+24.8,0,+4.5,0,0,218372,788290a whole sign-off run in the same build with --record (PASS, 29 checks; hold is shift FF)
2026-12-command-crossing,top,final,+16.52,0,+9.98,0,0,,70bb544 flow final stage; commands cross as one word (hold is shift FF)
2026-12-command-crossing,slice,signoff,+29.2,0,+7.0,0,0,30799,863cdf7 whole sign-off run with --record in a clean clone (PASS, 28 checks; hold is func FF)
2026-12-command-crossing,top,signoff,+17.1,0,+6.6,0,0,218372,863cdf7 whole sign-off run with --record after a killed one (FAIL on levels alone: started before the slice's run ended, so no slice power; hold is shift FF)
2026-12-ack-crossing,top,final,+13.79,0,+10.46,0,0,,f03e09c flow final stage; snapshot acknowledge in the command word (hold is shift FF)
2026-12-ack-crossing,slice,signoff,+29.2,0,+7.0,0,0,30799,f03e09c whole sign-off run with --record in a clean clone (PASS, 28 checks; figures as on 863cdf7; hold is func FF)
2026-12-ack-crossing,top,signoff,+20.0,0,+8.2,0,0,218372,f03e09c whole sign-off run with --record after the slice's (FAIL on levels alone: the pending row junco_drw:levels no longer failed; hold is shift FF)
2026-12-ack-crossing,top,signoff,+20.0,0,+8.2,0,0,218372,66fdc4d whole sign-off run with --record after the pending rows were removed (PASS, 29 checks; hold is shift FF)
