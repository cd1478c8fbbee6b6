# pfb_slice detailed route: fences released for the router's antenna repair

# The antenna repair after routing places its diodes itself, and a diode in
# no group finds no site in the fences (DPL-0036). The floorplan's record of
# the fences stays in the database for the checks.
source $::env(PFB_SETUP)
pfb::remove_fences
