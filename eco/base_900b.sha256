4ae86ef6d6a6a27c70583e0bd3f744849dd2fb437aae85c4c151a0f11f24d43f  build/ciu_top_900b/final/ciu_top.def
318b23f4813dbd2f713698b45672e52aab70deb4986aa021fb6ffe20a25906ec  build/ciu_top_900b/final/ciu_top.gds
