+incdir+model
model/bdet_model.sv
tests/bursts/bdet_bursts.sv
