# REPAIR SETTINGS OF THE TOP
# laypnr's repair stops where 1% of period costs more than 1.2% of area.
# Outside the tiles the top's rows are about three quarters empty, so area
# is priced low, and long late nets such as the grant broadcasts may take
# wider wires on the upper layers during setup repair on global routes.
# High effort runs more rounds, since the grant broadcasts between the
# farthest tiles missed by 68 ps after the first route.
set_opt_config -area_per_period 20 -wide_late_nets 2 -effort high

# CROSSTALK CURES
# laypnr's repairs give every net into or over a tile edges sharper than
# its slew limit, against switching neighbours: in layout J 13,326 nets and
# 18,314 buffers at the global route alone. No limit asks for crosstalk
# margins and sign-off times without coupling, so the cures are turned off.
set_signoff_parts -noise_cures 0
