0390241682e19efbf356603a12b9cbab73e2a7e7b2eabe2db6c732908aa881ba  build/ciu_top_900_eco/final/ciu_top.def
f8da327830df6f3cfcd291fba7773a44a1b81dbc86d12e21a2acac9cae6decbe  build/ciu_top_900_eco/final/ciu_top.gds
