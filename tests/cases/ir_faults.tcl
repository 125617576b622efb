# Every cell and SRAM loaded at ten times its share of full load
set scale 12.5
