set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# SLOW AND FAST CORNERS
# The SRAM has one typical view, which serves both corners behind the derates of the constraints.
define_corners ss ff
foreach library $::env(LIB_SS) {
  read_liberty -corner ss $library
}
foreach library $::env(LIB_FF) {
  read_liberty -corner ff $library
}
read_liberty -corner ss $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty -corner ff $platform/lib/NLDM/fakeram7_256x32.lib

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
