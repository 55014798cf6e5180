# Resistance of the mesh layers, which the platform leaves at zero so that drop analysis stops (PSM-0021).
# The values are the extraction rules' M8 and M9 resistance per um.

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Notch obstructions
# The L-shaped die gets system obstructions over its notch on every layer. The final report deletes every
# obstruction before it writes the final DEF and stops on these (ODB-1111), so they are kept.
if { [info commands ::odb::dbObstruction_destroy_unchecked] == "" } {
  rename ::odb::dbObstruction_destroy ::odb::dbObstruction_destroy_unchecked
  proc ::odb::dbObstruction_destroy { obstruction } {
    if { ![$obstruction isSystemReserved] } {
      ::odb::dbObstruction_destroy_unchecked $obstruction
    }
  }
}
