violation type: Short
	srcs: net:_03503_ net:net11674
