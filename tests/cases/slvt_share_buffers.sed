# every inverter and buffer becomes SLVT, about a third of the partition's cells
s/^\( *\(INV\|BUF\)[A-Za-z0-9]*_ASAP7_75t\)_[RL] /\1_SL /
