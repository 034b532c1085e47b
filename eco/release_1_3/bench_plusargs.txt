+test=drop_flag +seed=12
