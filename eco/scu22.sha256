0e2b9e94571b6506ba58a8860047d9a1cc10374ca5f9a6d1143d4d4da6441fe2  final.def of release 2.2
