5f79a02ae38c9bac4b3a70dfead68acf4b577a6889e7b43caec3bb6272abcf3a  final.def of release 2.2
