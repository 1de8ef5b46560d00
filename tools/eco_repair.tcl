# repair settings of the functional ECO stage: the change is small and the core
# has room, so area counts for little against period
set_opt_config -area_per_period 20 -effort high
