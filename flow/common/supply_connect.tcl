# cells added by the step join the supply nets, by the rules the power grid stored
global_connect
