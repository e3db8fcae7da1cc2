# Top settings of the 1.1 GHz grade
