# Port drivers on the model's inputs
# write_timing_model counts the clock port's driver into every arc, so a model written with it is off the block.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
