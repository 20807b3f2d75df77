# Setup repair stops early while a few paths stay far out of reach, and leaves
# ends unrepaired that sizing alone would close. It goes on for those here.
set_opt_config -close_reachable 1
