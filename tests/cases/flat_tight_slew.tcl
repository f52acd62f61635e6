# planted fault for the flat slew check: a limit of 100 ps on every pin, which gates in every
# partition exceed at the slow corner
set_max_transition 100 [current_design]
