s/(entry_q\[k\]\.level >= new_level)/(entry_q[k].level > new_level)/
