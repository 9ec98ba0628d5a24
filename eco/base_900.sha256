ae710680fb64f0bd2c4d282076d2cee445862d477c2f04b52146b89c4d4f5ba7  build/ciu_tile_900/final/ciu_tile.def
66232e7f1db7fa229f2f1c5fd874b9a83f6465731059dcff3ce85278450bec3c  build/ciu_tile_900/final/ciu_tile.gds
94352c67b1654bf2397a787ad8dc49d32793096fa2c02f72a9b4b890bc61359d  build/ciu_top_900/final/ciu_top.def
0ae74371062898ab1ac695b7d770f4747ffdb2e609a2bd0e7df8e0d5cf43ade0  build/ciu_top_900/final/ciu_top.gds
