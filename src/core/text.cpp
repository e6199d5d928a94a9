#include "core/text.h"

#include <charconv>
#include <cmath>
#include <limits>

namespace lihir {

TextReader::TextReader(const std::string& path) : path_(path), stream_(path) {
  if (!stream_) throw InputError(path + ": cannot open");
}

bool TextReader::next() {
  while (std::getline(stream_, line_)) {
    ++number_;
    if (!line_.empty() && line_.back() == '\r') line_.pop_back();
    size_t first = line_.find_first_not_of(" \t");
    if (first == std::string::npos) continue;
    if (line_[first] == '#') continue;
    return true;
  }
  return false;
}

void TextReader::fail(const std::string& cause) const {
  throw InputError(path_ + ":" + std::to_string(number_) + ": " + cause);
}

void TextReader::expectHeader(const std::string& kind, int version) { expectHeader(kind, version, version); }

int TextReader::expectHeader(const std::string& kind, int oldest, int newest) {
  std::string expected = "#lihir " + kind + " " + std::to_string(newest);
  if (!std::getline(stream_, line_)) {
    number_ = 1;
    fail("empty file, expected '" + expected + "'");
  }
  ++number_;
  if (!line_.empty() && line_.back() == '\r') line_.pop_back();
  for (int version = oldest; version <= newest; ++version)
    if (line_ == "#lihir " + kind + " " + std::to_string(version)) return version;
  fail("expected header '" + expected + "', found '" + line_ + "'");
}

std::vector<std::string> splitOn(const std::string& text, char separator) {
  std::vector<std::string> fields;
  size_t start = 0;
  while (true) {
    size_t end = text.find(separator, start);
    fields.push_back(text.substr(start, end == std::string::npos ? std::string::npos : end - start));
    if (end == std::string::npos) break;
    start = end + 1;
  }
  return fields;
}

std::vector<std::string> TextReader::tabFields() const { return splitOn(line_, '\t'); }

std::vector<std::string> TextReader::words() const {
  std::vector<std::string> result;
  size_t position = 0;
  while (true) {
    size_t start = line_.find_first_not_of(" \t", position);
    if (start == std::string::npos) break;
    size_t end = line_.find_first_of(" \t", start);
    result.push_back(line_.substr(start, end == std::string::npos ? std::string::npos : end - start));
    if (end == std::string::npos) break;
    position = end;
  }
  return result;
}

double TextReader::number(const std::string& text, const char* what) const {
  if (text == "inf") return std::numeric_limits<double>::infinity();
  if (text == "-inf") return -std::numeric_limits<double>::infinity();
  double value = 0;
  auto result = std::from_chars(text.data(), text.data() + text.size(), value);
  if (text.empty() || result.ec != std::errc() || result.ptr != text.data() + text.size() || !std::isfinite(value))
    fail(std::string("expected ") + what + ", found '" + text + "'");
  return value;
}

long long TextReader::integer(const std::string& text, const char* what) const {
  long long value = 0;
  auto result = std::from_chars(text.data(), text.data() + text.size(), value);
  if (text.empty() || result.ec != std::errc() || result.ptr != text.data() + text.size())
    fail(std::string("expected ") + what + ", found '" + text + "'");
  return value;
}

std::string formatMicrons(Coord value, Coord dbuPerMicron) {
  if ((value * 1000) % dbuPerMicron != 0)
    throw InputError(std::to_string(value) + " database units is no whole number of nanometres");
  Coord thousandths = value * 1000 / dbuPerMicron;
  std::string sign = thousandths < 0 ? "-" : "";
  Coord magnitude = thousandths < 0 ? -thousandths : thousandths;
  std::string fraction = std::to_string(magnitude % 1000);
  return sign + std::to_string(magnitude / 1000) + "." + std::string(3 - fraction.size(), '0') + fraction;
}

Coord parseMicrons(const TextReader& reader, const std::string& text, Coord dbuPerMicron) {
  double microns = reader.number(text, "a distance in microns");
  if (!std::isfinite(microns)) reader.fail("distance '" + text + "' is not finite");
  double units = microns * double(dbuPerMicron);
  Coord rounded = Coord(std::llround(units));
  if (std::fabs(units - double(rounded)) > 1e-6) reader.fail("distance '" + text + "' is off the database grid");
  return rounded;
}

}  // namespace lihir
