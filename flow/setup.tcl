set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES AT SS
foreach library $::env(LIB_SS) {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# CELLS KEPT OUT OF REPAIR
# DFFHQx4 has no scan twin, and the fractional drive cells crowd the pin access of their neighbours.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDFL* ICG*}
