# Before the final report

# Give M8 and M9 the resistance of the extraction rules
# The platform gives them none, and the final drop analysis stops on the straps there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Set the macros' supply power for the drop analysis
# The fake macros' Liberty power is no measure of the real ones, so each takes the budget
# of the specification at full rate.
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 4.0e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 5.0e-3 }
  }
}

# Set the cells' switching activity to the workload's
# Without it every net toggles at the default rate, which gave about three times the
# cells' power of the workload run and a drop estimate that followed it.
set_power_activity -global -activity 0.03
