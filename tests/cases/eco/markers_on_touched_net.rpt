violation type: Short
	srcs: net:_00131_ net:_07882_
	bbox = (116.4190, 22.2120) - (116.4560, 22.2300) on Layer M2
