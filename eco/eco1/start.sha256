3efa44cead03bc2cd5cdf7390704e61f716e6e1c247262584d82cf6b416eef3e  6_final.def
