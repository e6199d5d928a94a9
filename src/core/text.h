#pragma once

#include <fstream>
#include <string>
#include <vector>

#include "core/model.h"

namespace lihir {

// Lines of one of our text formats, with the file name and line number for errors
class TextReader {
 public:
  explicit TextReader(const std::string& path);

  // Next line that is neither blank nor a comment; false at the end
  bool next();
  const std::string& line() const { return line_; }
  int number() const { return number_; }
  [[noreturn]] void fail(const std::string& cause) const;

  // Checks the first line against "#lihir <kind> <version>"
  void expectHeader(const std::string& kind, int version);
  // Accepts any version from oldest to newest and returns the one found
  int expectHeader(const std::string& kind, int oldest, int newest);

  std::vector<std::string> tabFields() const;
  std::vector<std::string> words() const;
  double number(const std::string& text, const char* what) const;  // accepts inf and -inf
  long long integer(const std::string& text, const char* what) const;

 private:
  std::string path_;
  std::ifstream stream_;
  std::string line_;
  int number_ = 0;
};

std::vector<std::string> splitOn(const std::string& text, char separator);

// Microns with three decimals; throws when the value is not a whole number of thousandths
std::string formatMicrons(Coord value, Coord dbuPerMicron);
Coord parseMicrons(const TextReader& reader, const std::string& text, Coord dbuPerMicron);

}  // namespace lihir
