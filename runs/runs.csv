run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-23,lane,synthesis,36.5,0,,,,9522,"20,971 cells, 8,825 registers, SESSION_WAYS 4"
001,2026-12-23,route,synthesis,-145.2,,,,,10684,"11,140 cells; estimate before placement, met after it"
001,2026-12-23,paddlefish,synthesis,39.3,0,,,,2879,"17,563 cells of its own, partitions as blocks"
002,2026-12-23,lane,placement,,,,,,,"97 um outline placed at 64%; widened to 115.3 um"
003,2026-12-24,lane,detailed placement,49.6,0,,,,10559,"54.1% utilization"
003,2026-12-24,route,detailed placement,62.6,0,,,,11352,"51.0% utilization"
003,2026-12-24,paddlefish,detailed placement,68.7,0,,,,107905,"partitions as placed views"
