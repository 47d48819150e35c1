# Supply connections of cells added by repair

global_connect
