be8c28c7f3ddb5f83cddd409991257a2842ea676280c09c3e7cf5df41a8906c8  build/ciu_top/final/ciu_top.def
