0e2f8948989a943386e27ee6c292608d061a41f351d9c9a2a76ecbbf8ce50758  dss_lane/final.def
2fc0ed4da0a77b6a6488cceadb7b9e164a8ba160bbd7a70b572602a1a8c4ab1f  dss/final.def
