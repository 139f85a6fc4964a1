483992182a6812f7223a9a5813183ddb  6_final.def
d6c09c33af9ddc9425d1da05429418c4  6_final.v
