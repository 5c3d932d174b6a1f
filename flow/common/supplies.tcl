# supply pins of the cells added by this step
global_connect
