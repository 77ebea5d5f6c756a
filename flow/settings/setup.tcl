set design bonito_bpu
set vt_list {LVT RVT SLVT}
set corner SS
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
