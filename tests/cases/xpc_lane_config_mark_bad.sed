s/\.enable      (config_mark),/.enable      (config_fresh | (ingress_config != config_0)),/
