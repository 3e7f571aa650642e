# SHA-256 of the 1.0 layout as released (v1.0, run R13); written by
# sha256sum from that build, read by make eco-base-check
37be4c731574a0380157f28c6f9fc4660b3cd5589439b255a5e9f574164b788e  build/pnr/6_final.def
7806b6faeec1f753a59d5ba2b523880260bc3b66e2df83a6b13b30b282590e10  build/pnr/6_final.v
aceba023964699f814577114d75e3b9e75528d906fd723192246f50765e5ad80  build/pnr/6_final.odb
