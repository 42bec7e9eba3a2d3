s/\.enable      (config_take),/.enable      (in_valid \& accepting \& config_changed),/
