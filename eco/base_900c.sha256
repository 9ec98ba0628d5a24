6802aa6f3386bd2605773a0bdbe81866eb110b183c73a7bf8b1df06c535ea780  build/ciu_tile_900c/final/ciu_tile.def
50d7822521141648e5b2f46b9b3927faac90f23762593488eadcc9678cd55f7a  build/ciu_tile_900c/final/ciu_tile.gds
4ae86ef6d6a6a27c70583e0bd3f744849dd2fb437aae85c4c151a0f11f24d43f  build/ciu_top_900c/final/ciu_top.def
25de7ad68404b8bef28139cee77f4cee0585c0ea3588fb5c426e41afe9288d4e  build/ciu_top_900c/final/ciu_top.gds
