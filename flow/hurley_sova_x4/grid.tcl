# Lanes: the M8 mesh drops onto their M7 strap pins
# The lane's abstract blocks M1 to M7, so the core grid stops at its edge below M8.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane(master)
add_pdn_connect -grid lane -layers {M7 M8} -cut_pitch $grid(m7_m8_cut_pitch)
