# Fails unless every register that the bit-slice script places stands at its scripted site.
# Run from the project root with BUILD_DIR, PLATFORM_DIR, THREADS and STAGE in the environment.
source flow/common.tcl
source flow/ciu_tile/setup.tcl
source flow/bitslice.tcl
read_db $build_dir/$::env(STAGE).odb
check_bitslice
