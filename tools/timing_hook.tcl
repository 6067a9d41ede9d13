# The layout tool models gates whose inputs carry one signal once scan_en is held at 0, which sign-off
# does not do. Reports that stand in for sign-off turn the model off.
set_joint_inputs 0
