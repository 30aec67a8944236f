# Netlists and abstract

set_thread_count $::env(VIEWS_THREADS)
set out $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)

read_db $::env(VIEWS_ODB)

# Write the netlists without filler cells, as the final stage does
write_verilog -remove_cells $::env(FILL_CELLS) $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/${name}_power.v
puts "views: netlists $out/$name.v and ${name}_power.v written"

# Obstruct every layer that holds a shape. The TopMetal1 obstruction is cut back around the
# supply pins afterwards by abstract_obs.py.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/${name}_bloated.lef
puts "views: abstract $::env(VIEWS_WORK)/${name}_bloated.lef written"
